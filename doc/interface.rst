..
   ===========================================================================
   interface.rst     Bergerac-LIR ports, registers and commands
   ===========================================================================

######################
Bergerac-LIR Interface
######################

=======
1 Ports
=======

Bergerac-LIR takes descriptors on the west edge, returns results on the east
edge and is controlled over APB on the north edge. Every port is listed in
the following table. Budgets count from the mean clock arrival at the port
registers, and scan ports are timed only in the ``shift`` mode, at 40% of
its 10 ns period.

=================  ===  =====  ===========  ================  ======================
Port               Dir  Width  Clock        Edge              Budget
=================  ===  =====  ===========  ================  ======================
``clk``            in   1                   south, west end   period 909 ps
``rst_n``          in   1      async        south, west end   asynchronous assert
``apb_clk``        in   1                   north             period 5 ns or longer
``apb_rst_n``      in   1      async        north             asynchronous assert
``in_valid``       in   1      clk          west              input delay 410 ps
``in_desc``        in   96     clk          west              input delay 410 ps
``out_valid``      out  1      clk          east              output delay 365 ps
``out_desc``       out  92     clk          east              output delay 365 ps
``apb_psel``       in   1      apb_clk      north             input delay 2.5 ns
``apb_penable``    in   1      apb_clk      north             input delay 2.5 ns
``apb_pwrite``     in   1      apb_clk      north             input delay 2.5 ns
``apb_paddr``      in   12     apb_clk      north             input delay 2.5 ns
``apb_pwdata``     in   32     apb_clk      north             input delay 2.5 ns
``apb_prdata``     out  32     apb_clk      north             output delay 2.5 ns
``apb_pready``     out  1      apb_clk      north             output delay 2.5 ns
``apb_pslverr``    out  1      apb_clk      north             output delay 2.5 ns
``scan_en``        in   1      static       south             0 in ``func``
``test_mode``      in   1      static       south             0 in ``func``
``scan_in``        in   8      see below    south             4 ns in ``shift``
``scan_out``       out  8      see below    south             4 ns in ``shift``
=================  ===  =====  ===========  ================  ======================

Bits 0 to 6 of ``scan_in`` and ``scan_out`` belong to chains on ``clk`` and
bit 7 to the chain on ``apb_clk``. In ``shift`` both ``scan_en`` and
``test_mode`` are 1, and ``scan_in`` is ignored while ``scan_en`` is 0. Every input is driven by ``BUFx4_ASAP7_75t_R``, the two
clocks by ``BUFx8_ASAP7_75t_R``, and every output carries 5 fF.

=========================
2 Descriptor and result
=========================

The input descriptor is laid out as in the following table.

======  ===================  ===================================
Bits    Field                Notes
======  ===================  ===================================
95:90   port                 0 to 63
89      outer tag present    0 makes the outer VID 4095
88      inner tag present    0 makes the inner VID 4095
87:76   outer VID
75:64   inner VID
63:0    context              returned unchanged
======  ===================  ===================================

The result is laid out as in the following table.

======  ====================  ===============================================
Bits    Field                 Notes
======  ====================  ===============================================
91:28   context               ``in_desc[63:0]`` of the same descriptor
27:26   kind                  0 none, 1 default, 2 range, 3 exact
25:15   subinterface index    0 for kind 0
14:0    record bits 14:0      of the record at the index, 0 for kind 0
======  ====================  ===============================================

How the kind and index are found is given in Bergerac-LIR Specification,
section 2.

=================
3 Lookup timing
=================

A descriptor is accepted when ``in_valid`` is 1 at a rising edge of ``clk``.
Cycle c ends at that edge, and the result leaves in cycle c + 29, with
``out_valid`` at 1. Every accepted descriptor gives exactly one result, in
the order of acceptance, so ``out_valid`` is ``in_valid`` delayed by 29
cycles except around a core reset. There is no ready signal, and a descriptor
can be accepted in every cycle. ``in_desc`` is ignored while ``in_valid`` is
0. While ``out_valid`` is 0, ``out_desc`` is 0, except in the cycle after
the first rising edge of ``clk`` at which a core reset is seen, when it may
carry the result that was due at that edge.

The parser must leave ``in_valid`` at 0 in at least one cycle of every ten
consecutive cycles. Updates and the exact sweep use only these idle cycles.
A stream that breaks the rule never loses or delays a lookup, but it holds
back commands until an idle cycle arrives. At the rule's limit the block
returns 990.1 M results/s.

================
4 Control port
================

The control port follows APB with ``apb_pready`` and ``apb_pslverr`` and has
no strobes or protection signals, so every access is one 32-bit word. A
transfer starts with ``apb_psel`` at 1 and completes at the first rising
edge of ``apb_clk`` in its access phase at which ``apb_pready`` is 1.
``apb_pslverr``, and ``apb_prdata`` for a read, are defined only at that
edge. The APB side starts serving a transfer whenever it sees ``apb_psel``,
even where it missed the setup phase while in reset.

Every access crosses to the core domain and back, so ``apb_pready`` stays at
0 for several cycles, and the number is not fixed. An access to CMD, DATA0 to
DATA7, RDATA0 or RDATA1 is held (``apb_pready`` at 0) while a command is in
flight or the exact sweep has not finished, and ID, STATUS and CONFIG are
never held. While neither reset is asserted and the input keeps its
idle-slot rule, the following bounds hold:

* A transfer that is not held completes within 32 ``apb_clk`` cycles of its
  setup phase, and a held one within 32 cycles after the hold ends.
* BUSY falls within 30 ``clk`` cycles after a CMD write completes.
* READY rises no later than the 2,564th rising edge of ``clk`` after
  ``rst_n`` rises, when the input keeps its idle-slot rule from that rise on.
  Edge 1 is the first rising edge of ``clk`` that meets the recovery time of
  the core's reset synchronizer after the rise. Counted from the first edge
  after the rise, a rise within that recovery time gives one edge more. An
  APB reset does not delay READY. The earlier databases meet a looser
  bound, given below.

A transfer that ends with ``apb_pslverr`` has no effect, and its read data
is not defined. Section 7 gives the one exception, in test mode.

The bound on READY that each database meets is given in the following table,
with the legal stream that gives its worst case and that case's time at the
database's ``clk`` period. Edges are counted as in the bound above.
``lir``, ``lir_eco`` and ``lir_fast`` keep the slower sweep as an erratum.
On a stream whose idle slots never come two in a row, such as one idle slot
in ten, they also meet the bound of 2,564 edges. Bergerac-LIR Specification,
section 11.5, derives these figures.

=========================  =======  ============================================  ===========  ========
Database                   Release  Worst legal stream                            READY by     Time
                                                                                  edge
=========================  =======  ============================================  ===========  ========
``lir``                    1.0      two idle slots and nine lookups, repeated,    2,819        2.56 us
                                    idle at edges 1 and 2, 12 and 13, and so on
``lir_eco``                1.0      as for ``lir``                                2,819        2.56 us
``lir_fast``               1.1      as for ``lir``                                2,819        2.17 us
``lir_fast_eco``           1.2      one idle slot in ten, idle at edges 2, 12,    2,564        1.97 us
                                    22 and so on
``lir_eco_sweep``          1.3      as for ``lir_fast_eco``                       2,564        2.33 us
``lir_compact``            1.4      as for ``lir_fast_eco``                       2,564        2.33 us
``lir_compact_lp``         1.5      as for ``lir_fast_eco``                       2,564        2.33 us
``lir_compact_wide``       1.6      as for ``lir_fast_eco``                       2,564        2.33 us
``lir_compact_wide_fast``  1.7      as for ``lir_fast_eco``                       2,564        1.97 us
=========================  =======  ============================================  ===========  ========

On ``lir_fast_eco`` and ``lir_eco_sweep`` READY rises by edge 1,412 on two
idle slots and nine lookups, at edge 1,034 on the testbench's stream of
three idle slots and nine lookups, and at edge 260 when the input stays idle
from the rise of ``rst_n``. These are the model's edges, checked against the
RTL, and the testbench brackets each with STATUS reads at 769 ps and at
909 ps.

===========
5 Registers
===========

5.1 Register map
----------------

The registers are mapped at the byte addresses of the following table. Reset
values are those after a core reset, and ``apb_rst_n`` alone changes none of
them.

============  ============  ==============  ============  ====  ==========================
Address       Register      Access          Reset         Held  Contents
============  ============  ==============  ============  ====  ==========================
0x000         ID            RO              0x4C495201    no    block identifier
0x004         STATUS        RO, bit 2 W1C   0x00000004    no    BUSY, READY, CORE_RESET
0x008         CONFIG        RO              0x00000006    no    RANGES_PER_NODE
0x010         CMD           RW              0x00000000    yes   last accepted command
                                                                  word, all 32 bits as
                                                                  written
0x020..0x03C  DATA0..DATA7  RW              0x00000000    yes   staging buffer
0x040         RDATA0        RO              0x00000000    yes   read result, bits 31:0
0x044         RDATA1        RO              0x00000000    yes   read result, bits 63:32
============  ============  ==============  ============  ====  ==========================

5.2 STATUS
----------

STATUS holds the fields of the following table. A write of 1 to bit 2 clears
CORE_RESET, and the other bits of a write are ignored.

=====  ==========  =========================================================
Bits   Field       Meaning
=====  ==========  =========================================================
0      BUSY        a command is in flight, from its CMD write until its
                   token leaves the pipeline
1      READY       the exact sweep has finished
2      CORE_RESET  set by every pulse of ``rst_n``, cleared by writing 1
31:3   zero
=====  ==========  =========================================================

5.3 CONFIG, DATA and RDATA
--------------------------

CONFIG holds RANGES_PER_NODE in bits 2:0 (6), and its other bits are 0.
DATAk holds bits 32k+31 to 32k of the 256-bit staging buffer, which the
command data of section 6 is taken from. The buffer keeps its value after a
command, so several commands can use it. RDATA0 and RDATA1 hold the 64 bits
returned by the last read command, and they keep them until the next read
command finishes.

==========
6 Commands
==========

6.1 Command word
----------------

A write to CMD starts a command, whose word holds the fields of the
following table. One command is in flight at a time.

=======  ======  ==========================================================
Bits     Field   Meaning
=======  ======  ==========================================================
31:28    OPCODE  command, as in section 6.2
27:24    SEL     level, way or read space
23:22    WORD    64-bit word of a node read, 0 for bits 63:0
21:11    zero    ignored
10:0     INDEX   node, exact index, record or port
=======  ======  ==========================================================

6.2 Command set
---------------

The commands are listed in the following table. Fields that a command does
not use are ignored.

======  ==============  ================  =====  ======================  =========
Opcode  Command         SEL               WORD   INDEX                   Stage
======  ==============  ================  =====  ======================  =========
1       node write      level 0 to 7             node 0 to 255           Ln.A
2       exact write     way 0 to 3               index 0 to 255          EX.A
3       record write                             record 0 to 2047        REC.A
4       default write                            port 0 to 63            MERGE
5       root commit                              port 0 to 63            ROOT
6       read            space 0 to 14     0..3   as for the space        by space
======  ==============  ================  =====  ======================  =========

Every command is idempotent, so repeating one that has already taken effect
does no harm. Node 0 of a level can be written and read, but no lookup reads
it.

6.3 Command data
----------------

Write commands take their data from the staging buffer as in the following
table. Bits not listed are ignored.

=============  =============================  ======================================
Command        Staging bits                   Written
=============  =============================  ======================================
node write     DATA7..DATA0 (255:0)           node bits 255:0
exact write    DATA1[9:0], DATA0 (41:0)       entry bits 41:0, bits 63:42 written 0
record write   DATA1[6:0], DATA0 (38:0)       record bits 38:0
default write  DATA0[11:0]                    valid (11), subinterface index (10:0)
root commit    DATA0[8:0]                     valid (8), level-0 node (7:0)
=============  =============================  ======================================

Bit 12 of DATA0 in a default write is reserved for the late change and must
be written 0. The formats of the node, the exact entry and the record are in
Bergerac-LIR Specification, section 4.

6.4 Read results
----------------

A read command selects a space with SEL and returns 64 bits in RDATA1 and
RDATA0, as in the following table. Unused high bits read 0.

=====  =============  ============  ================================================
SEL    Space          INDEX         Result
=====  =============  ============  ================================================
0..7   node level     0 to 255      node bits 64w+63 to 64w, for WORD w
8..11  exact ways     0 to 255      entry bits 63:0, with 63:42 at 0
12     record         0 to 2047     record bits 38:0
13     default        0 to 63       valid (11), subinterface index (10:0)
14     root           0 to 63       valid (8), level-0 node (7:0)
=====  =============  ============  ================================================

A node or record that was never written returns the macro's contents, which
are not defined.

6.5 Errors
----------

The transfers of the following table end with ``apb_pslverr`` and have no
effect. A CMD write that ends so leaves CMD and BUSY unchanged and issues no
token.

=============================================  =========================================
Transfer                                       Held first
=============================================  =========================================
``apb_paddr[1:0]`` not 0                       no
an address not in the register map             no
a write to ID or CONFIG                        no
a write to RDATA0 or RDATA1                    yes
a CMD write with OPCODE 0 or 7 to 15           yes
a CMD write with SEL out of range              yes
a CMD write with INDEX out of range            yes
any transfer while the core is in reset        no
=============================================  =========================================

========
7 Resets
========

At power-up both resets are asserted, and they can be released in either
order. Each reset can also be asserted alone, and what the ports show is
given in the following table. The effect inside the block is in
Bergerac-LIR Specification, section 6.

=====================  ========================================================
Event                  At the ports
=====================  ========================================================
``rst_n`` falls        ``out_valid`` is 0 from the next rising edge of
                       ``clk``, and descriptors are dropped. A transfer that
                       completes at the first two rising edges of ``apb_clk``
                       may end normally. From the third edge every transfer
                       that was open at the fall, or that the APB side takes
                       before the core is out of reset, ends with
                       ``apb_pslverr``, but for the case of section 9 where
                       the transfer started while the core was still seen in
                       reset.
``rst_n`` rises        With ``test_mode`` at 0, descriptors at the first three
                       rising edges of ``clk`` may be dropped, and later ones
                       are accepted. A transfer whose setup phase is sampled
                       at the first three rising edges of ``apb_clk`` may end
                       with ``apb_pslverr``, and from the fourth edge every
                       transfer is served. STATUS reads 0x4 until the sweep
                       ends, then 0x6.
``apb_rst_n`` falls    ``apb_pready`` is 0 from the next rising edge of
                       ``apb_clk``, and no transfer completes. Lookups go on.
``apb_rst_n`` rises    The APB side leaves reset at the second rising edge of
                       ``apb_clk``, and a transfer already started is then
                       served.
=====================  ========================================================

Edges of ``apb_clk`` are counted from the first rising edge after the fall
or the rise of ``rst_n``. A fall within a setup time of an edge, or a rise
within the recovery time of the APB side's reset synchronizer, can count
from the next edge.

With ``test_mode`` at 1 the reset synchronizers are bypassed, and the core
leaves reset as ``rst_n`` rises. ``in_valid`` must then be 0 or 1 at every
rising edge of ``clk`` from the rise of ``rst_n``, and descriptors are
accepted from the first edge. An unknown ``in_valid`` at the first edge
reaches the take logic, and four-state simulation of the netlist then keeps
the sweep and READY unknown. The APB side sees every pulse of ``rst_n`` as
with ``test_mode`` at 0, so the ``apb_clk`` edges of the table hold. Each
domain is reset only at the rising edges of its clock that a pulse of its
reset pin holds. A ``rst_n`` pulse that holds no ``clk`` edge drops no
descriptor and resets no register of the core, but sets CORE_RESET, and a
transfer that the core served before the APB side saw the pulse can then end
with ``apb_pslverr`` although it took effect. An ``apb_rst_n`` pulse that
holds no ``apb_clk`` edge has no effect.

================
8 Software rules
================

The control plane follows these rules to keep every lookup on a whole tree
and every table in a known state.

1. A tree is changed by writing every new or changed node, with its
   ancestors, to indices that no committed tree reaches, and then committing
   the root.
2. A command counts only when its CMD write completes without
   ``apb_pslverr``. An old node can be written again only after the CMD write
   of the commit that released it has completed so.
3. After an APB reset, any command whose CMD write did not complete is
   repeated with its data before anything else is written. An unfinished
   commit is repeated and completed before any old node is written.
4. CORE_RESET at 1 means that the core has been reset since software last
   cleared it. A short core reset need not end any transfer with
   ``apb_pslverr``, so software reads STATUS after every command and after
   any unexpected ``apb_pslverr``, and polls it while it sends no command.
   When CORE_RESET is 1, software waits for READY, clears CORE_RESET and
   writes every table again, committing every root last.
5. Overlapping outer ranges are compiled as in Bergerac-LIR Specification,
   section 2.3, and ranges whose order matters get distinct priorities.

====================
9 Requests that meet
====================

The outcome wherever requests can meet on one address or resource is given
in the following table. Where the outcome is called free, the testbench must
accept either. The handshake cases are also covered by the models in
Protocol models.

+--------------------------------+--------------------------------------------------------------------------+
| Requests that meet             | Outcome                                                                  |
+================================+==========================================================================+
| A lookup and a token at one    | They never meet in one cycle, because a macro or table is accessed only  |
| macro or table                 | by the slot at its owner stage. A lookup sees the write of a token       |
|                                | exactly when the token entered ROOT ahead of it. Tokens and lookups      |
|                                | never overtake.                                                          |
+--------------------------------+--------------------------------------------------------------------------+
| A root commit with that port's | A lookup sampled before the apb_clk edge that samples the CMD write's    |
| lookups in flight              | setup phase walks the whole old tree. A lookup sampled after the CMD     |
|                                | write completed walks the whole new tree. A lookup sampled in between    |
|                                | walks one of the two, and which one is free.                             |
+--------------------------------+--------------------------------------------------------------------------+
| An exact, default or record    | A lookup sees the new entry exactly when the token entered ROOT ahead of |
| write with lookups in flight   | it, as for a commit.                                                     |
+--------------------------------+--------------------------------------------------------------------------+
| A node write over one node of  | The node is written in one cycle at both macros, so a lookup sees it     |
| a committed tree               | whole, old or new. A change that spans several nodes must be made by     |
|                                | copy and commit (section 8).                                             |
+--------------------------------+--------------------------------------------------------------------------+
| A node write to an old node    | Lookups ahead of the commit pass that level before the write reaches it, |
| right after a commit           | and lookups behind the commit never reach the node. The software rule of |
|                                | section 8 applies.                                                       |
+--------------------------------+--------------------------------------------------------------------------+
| A read command after a write   | The read returns the written value, because its CMD write is held until  |
| to the same entry (root,       | the earlier token has left OUT. A read never races a write.              |
| default, node, record or       |                                                                          |
| exact)                         |                                                                          |
+--------------------------------+--------------------------------------------------------------------------+
| A command during the exact     | Accesses to CMD, DATA0 to DATA7, RDATA0 and RDATA1 are held until READY  |
| sweep                          | is 1 and are then served. ID, STATUS and CONFIG are served at once.      |
+--------------------------------+--------------------------------------------------------------------------+
| An access to CMD, DATA or      | Held until BUSY is 0, then served, so the staging buffer never changes   |
| RDATA while a command is in    | under a token and RDATA is read only once it holds the new result.       |
| flight                         |                                                                          |
+--------------------------------+--------------------------------------------------------------------------+
| Two APB transfers in a row     | Served in order, each in full. The second starts its handshake only      |
|                                | after the first has returned to idle, so it can take a few more cycles.  |
|                                | No transfer is lost or merged.                                           |
+--------------------------------+--------------------------------------------------------------------------+
| Several exact ways hit         | The lowest way wins.                                                     |
+--------------------------------+--------------------------------------------------------------------------+
| An exact hit and a range hit   | The exact hit wins (kind 3).                                             |
+--------------------------------+--------------------------------------------------------------------------+
| A key on a range bound         | The range matches, because both bounds are inclusive.                    |
+--------------------------------+--------------------------------------------------------------------------+
| A key equal to a split point   | The walk goes to the right child.                                        |
+--------------------------------+--------------------------------------------------------------------------+
| Matches of equal priority      | The shallower level wins, then the lower slot.                           |
+--------------------------------+--------------------------------------------------------------------------+
| A present tag carrying VID     | Looked up exactly as an absent tag.                                      |
| 4095                           |                                                                          |
+--------------------------------+--------------------------------------------------------------------------+
| A lookup or transfer while     | The descriptor is dropped. A transfer open when rst_n falls, or taken by |
| rst_n is low                   | the APB side while rst_n is low, ends with apb_pslverr and has no        |
|                                | effect, however short the pulse. A transfer that starts while the APB    |
|                                | side still sees the core in reset (up to the fourth apb_clk edge after   |
|                                | rst_n rises) and waits for the APB side's own reset or for an earlier    |
|                                | acknowledge to fall can be served once the core is out of reset, as at   |
|                                | power-up, also where rst_n falls again meanwhile.                        |
+--------------------------------+--------------------------------------------------------------------------+
| A lookup or command in flight  | The lookup is lost and gives no result. The command's token may or may   |
| when rst_n falls               | not have written, which is free.                                         |
+--------------------------------+--------------------------------------------------------------------------+
| A transfer that completes at   | It ends normally or with apb_pslverr, which is free. A read that ends    |
| the first two apb_clk edges    | normally returns the value read before the reset. The core's state is    |
| after rst_n falls              | lost either way.                                                         |
+--------------------------------+--------------------------------------------------------------------------+
| A descriptor at the first      | It may be dropped, which is free. From the fourth edge every descriptor  |
| three clk edges after rst_n    | is accepted, and until the tables are written it returns kind 0. With    |
| rises                          | test_mode at 1 the rules of section 7 apply.                             |
+--------------------------------+--------------------------------------------------------------------------+
| A transfer whose setup phase   | It ends with apb_pslverr or is served normally, which is free. From the  |
| is sampled at the first three  | fourth edge every transfer is served, with CMD, DATA and RDATA held      |
| apb_clk edges after rst_n      | until READY is 1.                                                        |
| rises                          |                                                                          |
+--------------------------------+--------------------------------------------------------------------------+
| A transfer open when apb_rst_n | It does not complete while the APB side is in reset. If the master keeps |
| falls                          | it open, it is served once the APB side has left reset, or ends with     |
|                                | apb_pslverr where rst_n fell while it was open. A token already issued   |
|                                | completes without an acknowledge, and whether the command took effect is |
|                                | free. Lookups are not affected.                                          |
+--------------------------------+--------------------------------------------------------------------------+
| A transfer that starts in the  | Held until the APB side has left reset and the core has dropped any old  |
| first cycle after apb_rst_n    | acknowledge, then served normally. Where an apb_rst_n pulse shorter than |
| rises                          | one apb_clk period dropped a transfer that a core reset had marked, and  |
|                                | the master opens the next at once, that transfer can end with            |
|                                | apb_pslverr.                                                             |
+--------------------------------+--------------------------------------------------------------------------+
