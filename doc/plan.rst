..
   ===========================================================================
   plan.rst          Bergerac-LIR specification, floorplan and clocking
   ===========================================================================

##########################
Bergerac-LIR Specification
##########################

========
1 Design
========

Bergerac-LIR is the logical interface resolver of one 600 Gb/s ingress
pipeline of the carrier edge router, which carries eight instances. Each
cycle it can take one 96-bit descriptor from the parser, and 29 cycles later
it returns a 92-bit result that names the descriptor's subinterface. The
pipeline never stalls, so the lookup rate equals the input rate.

The block is one flat level, ``lir``, in ASAP7 at 1.1 GHz (909 ps) with 21
SRAM macros. Because there is no hierarchy, timing across a hierarchy does
not arise and the IR-drop limit is not shared between levels. The control
plane writes the tables over a 32-bit APB port on its own 200 MHz clock. The
ports, registers and commands are specified in Bergerac-LIR Interface.

The RTL is frozen at commit 02d780b, and the outline with it. Later changes
of the function, the late change of section 9 first, are taken as ECOs on the
closed database.

The units of ``lir`` are listed in the following table.

==============  =========================================================
Instance        Contents
==============  =========================================================
``u_ingress``   IN stage
``u_root``      ROOT stage and the root table
``u_level0-7``  one tree level each, with ``u_sram_hi`` and ``u_sram_lo``
``u_exact``     exact search, with ``u_way0`` to ``u_way3``
``u_merge``     MERGE stage and the default table
``u_record``    record macro ``u_sram``, REC.A and OUT stages
``u_control``   APB bridge, register file and update engine
==============  =========================================================

==========
2 Function
==========

2.1 Searches and priority
-------------------------

Every lookup uses the key {port, outer VID, inner VID}. A tag flagged absent
is looked up as VID 4095 in every search, so single-tagged and untagged
frames need no special case. Note that a present tag carrying VID 4095 is
therefore looked up exactly as an absent one.

Three searches run on each key and the best result is kept. An exact match
wins over a range match, a range match wins over the port default, and a key
that finds none of the three returns kind 0.

2.2 Range search
----------------

Each port owns an outer interval tree on node levels 0 to 3. The result of
every outer range is the root of an inner tree on levels 4 to 7. The walk is
the same in both trees:

1. The outer walk searches the outer VID, starting at the port's root node
   when the root entry is valid. The inner walk searches the inner VID,
   starting at node ``result[7:0]`` of the outer winner, and ``result[10:8]``
   is ignored. Without a valid root or an outer winner the walk has no start
   node.
2. At a node with a nonzero index, range r matches key k when
   low <= k <= high, for every r below RANGES_PER_NODE. A range with
   low > high is empty.
3. The walk continues to the left child when k < split and to the right
   child otherwise, so a key equal to the split point goes right.
4. Index 0 is the null link. A level given index 0 reads nothing and
   matches nothing, and so do the levels below it in that tree.

Among the matches of one walk, the higher priority wins, then the shallower
level, then the lower slot. The tie-break depends on where the control plane
placed each range, so the control plane gives distinct priorities to
overlapping ranges whose order matters. A range hit exists when the inner
walk has a winner, and its result is the subinterface index.

Only the outer winner's inner tree is searched. An inner miss falls to the
exact result or the default, even where a lower-priority outer range also
contains the outer VID and holds a matching inner range. A second inner walk
would add 12 cycles (41 in all) against the specification's limit of 30. The
testbench's reference model follows this rule and walks the same nodes as
the hardware.

2.3 Compiling overlapping outer ranges
--------------------------------------

The control plane keeps, for each port, a list of outer ranges with
priorities, each holding a list of inner ranges. The intended answer is the
best inner match of the highest-priority outer range that contains the outer
VID and has an inner match. The control plane compiles the list into trees
that give exactly this answer under the rule of section 2.2:

1. The outer VID space of the port is split at every point where the set of
   outer ranges containing it changes. The pieces do not overlap, so every
   outer VID lies in at most one piece.
2. Each piece gets its own inner tree, which holds the inner ranges of every
   original outer range that covers the piece. Priorities are assigned so
   that a range taken from a higher-priority outer range beats every
   overlapping range taken from a lower one, and the original order holds
   within one outer range. A list that needs more than the eight priority
   values among overlapping inner ranges is rejected.
3. Every compiled tree is checked against a direct search of the original
   range list before it is committed.

Copying the inner ranges of lower-priority outer ranges into the whole of the
winner's tree is not enough. With outer A (100 to 200, priority 5, inner 10
to 20) and outer B (150 to 300, priority 3, inner 30 to 40), a copy of B's
inner range in A's tree makes key (120, 35) match, although B does not
contain 120. Split at 150 and 201, the pieces are 100 to 149 (A only), 150 to
200 (A, then B) and 201 to 300 (B only). Key (120, 35) then reaches the first
piece, whose tree holds only 10 to 20, and misses as the original list does.
The hardware is not changed by this rule.

2.4 Exact search
----------------

The exact table has four ways of 256 entries. Way w is indexed by a hash of
the 30-bit key {port, outer VID, inner VID}, taken after the VID 4095
substitution:

.. code-block:: text

   r   = rotate_left_30(key, 7 * w)
   h_w = r[7:0] ^ r[15:8] ^ r[23:16] ^ {2'b00, r[29:24]}

A way hits when its entry at ``h_w`` is valid and holds the key. When several
ways hit, the lowest way wins. Software places an entry in a way of its
choice at that way's hash index, and the hardware never checks the index
against the hash. For tests, key ``30'h010640C8`` (port 1, outer 100, inner
200) hashes to 143, 69, 37 and 186 in ways 0 to 3, and the all-ones key
hashes to 192 in every way.

2.5 Result
----------

The merge picks the result kind as in the following table. For kinds 1 to 3
the record at the subinterface index is read and its bits 14:0 leave with the
result.

====  =======  ===============================================  ===================
Kind  Name     Condition                                        Subinterface index
====  =======  ===============================================  ===================
3     exact    exact search enabled and a way hits              entry of that way
2     range    otherwise, the inner walk has a winner           inner winner's result
1     default  otherwise, the port's default entry is valid     default entry
0     none     otherwise                                        0, record bits 0
====  =======  ===============================================  ===================

The context of the descriptor leaves unchanged. The field layout of both
descriptors is in Bergerac-LIR Interface, section 2.

=================
3 Lookup pipeline
=================

Each cycle one slot enters the pipeline and every slot moves one stage a
cycle. A slot is idle, a lookup or an update token. Nothing stalls and
nothing overtakes. Edge 1 is the clk edge that samples ``in_valid``, and the
following table gives the edge at which each stage loads its register.

=====================  ==========  ===========  ================================================
Stage                  Edge        Unit         Work
=====================  ==========  ===========  ================================================
IN                     1           u_ingress    registers ``in_valid`` and ``in_desc``, absent
                                                VIDs replaced by 4095
ROOT                   2           u_root       reads the port's root entry, or puts a pending
                                                token into an idle slot
Ln.A (n = 0 to 7)      3 + 3n      u_leveln     level n's macro pair captures the node index
Ln.R                   4 + 3n      u_leveln     split compare and twelve bound compares on
                                                the 256-bit word
Ln.P                   5 + 3n      u_leveln     six-way priority pick against the best so far,
                                                next child selected
EX.H                   23          u_exact      four hashes
EX.A                   24          u_exact      each way's macro captures its index
EX.R                   25          u_exact      key compares in four ways
EX.P                   26          u_exact      way pick
MERGE                  27          u_merge      exact, range or default chosen, default read
REC.A                  28          u_record     record macro captures the subinterface index
OUT                    29          u_record     record read registered with the result
=====================  ==========  ===========  ================================================

The output register loads at edge 29, so every lookup takes 29 cycles,
within the specification's limit of 30. A fourth stage per level would make
it 37. The register of Ln.P addresses level n+1, and L3.P holds the outer
winner whose ``result[7:0]`` addresses level 4. The exact search runs beside
levels 6 and 7 and takes the key from the slot registers.

A macro is read only for a slot that needs it (chip enable low otherwise).
Its read data in the cycle after a disabled read is selected away, so that
four-state simulation stays free of unknown values at the outputs.

=======================
4 Memories and formats
=======================

4.1 Memories
------------

The tables are held as in the following table. RANGES_PER_NODE is 6, the
largest value the specification accepts (4 to 6).

==============  ====================  ======  ===============================  ===========
Table           Held in               Macros  Words                            Owner stage
==============  ====================  ======  ===============================  ===========
Tree nodes      ``fakeram_256x128``   16      8 levels of 256 nodes, 256 bits  Ln.A
Exact table     ``fakeram_256x64``    4       4 ways of 256 entries, 64 bits   EX.A
Records         ``fakeram7_2048x39``  1       2,048 records, 39 bits           REC.A
Roots           flops                 0       64 entries, 9 bits               ROOT
Defaults        flops                 0       64 entries, 12 bits              MERGE
==============  ====================  ======  ===============================  ===========

Every macro is behind a wrapper (``lir_sram_256x128``, ``lir_sram_256x64``,
``lir_sram_2048x39``), and so are clock gates (``lir_clock_gate``) and
synchronizers (``lir_sync``, ``lir_reset_sync``). The kit's simulation model
of the macros ORs a write into the old word, so the testbench uses models of
its own.

4.2 Node
--------

A node is 256 bits. The ``u_sram_hi`` macro of a level holds bits 255:128
and ``u_sram_lo`` holds bits 127:0. The fields are listed in the following
table.

==========  ================  =============================================
Bits        Field             Notes
==========  ================  =============================================
255:244     split             12 bits
243:236     left child        8 bits, 0 is the null link
235:228     right child       8 bits, 0 is the null link
227:190     range 0           38 bits each, range r at ``[227-38r -: 38]``
189:152     range 1
151:114     range 2
113:76      range 3
75:38       range 4
37:0        range 5
==========  ================  =============================================

Each range holds the fields of the following table. With RANGES_PER_NODE
below 6 the ranges from that number up are ignored. In the outer tree
``result`` holds the inner root, and in the inner tree the subinterface
index. Node 0 of every level is never reached, since index 0 is the null
link.

==========  ==========
Range bits  Field
==========  ==========
37:26       low
25:14       high
13:11       priority
10:0        result
==========  ==========

4.3 Exact entry, record, root and default
-----------------------------------------

The exact entry is laid out as in the following table.

======  ===================================================
Bits    Field
======  ===================================================
63:42   zero
41      valid
40:11   key (port 40:35, outer VID 34:23, inner VID 22:11)
10:0    subinterface index
======  ===================================================

A record is 39 bits and opaque to the block, and its bits 14:0 go out with
the result. A root entry is {valid, level-0 node[7:0]} and a default entry is
{valid, subinterface[10:0]}. Bit 12 of the default's command data is reserved
for the late change (section 9). It is written 0 and is not stored in the
frozen design.

4.4 Capacity
------------

Each level has 255 usable nodes. An outer tree of four levels holds at most
15 nodes (1 + 2 + 4 + 8), so a port has at most 90 outer ranges, and the 64
ports share 255 nodes on each of levels 0 to 3. The inner trees share levels
4 to 7 in the same way. The exact table holds 1,024 entries, though a key can
only be placed at its four hash indices. There are 2,048 records.

===========================
5 Updates and consistency
===========================

5.1 Update tokens
-----------------

The control plane writes nodes into free indices over APB, then commits the
root of one port. Each command becomes one update token, and one command is
in flight at a time. A token takes the slot at ROOT in a cycle when the IN
register holds no lookup. It performs its write or read at the table's owner
stage (section 4.1), in the cycle a lookup would read there. A node write
writes both macros of its level in one cycle, and a root commit writes the
root entry at ROOT.

A read token captures the selected 64 bits into its context field in the
next stage and hands them to the control unit at OUT. It never raises
``out_valid``. The node data of a write (256 bits) stays on the write bus
from the north until its token has written.

5.2 Consistency
---------------

Tokens and lookups never overtake one another, so a lookup sees the writes
of exactly those tokens that entered ROOT ahead of it. A tree is changed by
copy. Every changed node and its ancestors are written to free indices, and
then the new root is committed. A lookup ahead of the commit walks old nodes
only, and none of them has been written. A lookup behind the commit reads the
new root, and every new node was written ahead of it. Every lookup therefore
sees the whole old tree or the whole new one, through range splits and
merges alike.

Old nodes can be reused by any token that enters after the commit. Every
lookup that can reach an old node entered ahead of the commit, so it passes
each level before a later write reaches that level. The software rule that
follows from this is in Bergerac-LIR Interface, section 8.

5.3 Exact sweep
---------------

The exact table has no reset. After ``rst_n`` is released, the update engine
issues 256 clear tokens, and token i writes index i of all four ways to zero
at EX.A. The sweep takes idle slots like any token, and section 11.5 gives
the clk edge after the release at which it ends. ROOT marks a
lookup as exact-enabled only once the last clear token has entered, and
lookups before that ignore exact hits. Commands wait for the sweep. Because
roots and defaults also reset to invalid, every lookup returns kind 0 until
the control plane writes the tables.

5.4 Control and pipeline
------------------------

The control unit and the pipeline meet through the following signals, all in
the clk domain and registered at their source.

================  =====  ========  ================================================
Signal            Width  To        Meaning
================  =====  ========  ================================================
``tok_pending``   1      pipeline  a token waits, held until ``tok_taken``
``tok_op``        3      pipeline  1 node write, 2 exact write, 3 record write,
                                   4 default write, 5 root commit, 6 read,
                                   7 exact clear
``tok_sel``       4      pipeline  level, way or read space
``tok_word``      2      pipeline  64-bit word of a node read (0 is bits 63:0)
``tok_index``     11     pipeline  node, exact index, record or port
``wbus_data``     256    pipeline  staging buffer, stable while a token is in
                                   flight
``exact_ready``   1      pipeline  the last clear token has been taken
``tok_taken``     1      control   ROOT took the token at this edge
``tok_done``      1      control   a token left the pipeline at OUT
``rd_valid``      1      control   with ``tok_done`` for a read token
``rd_data``       64     control   the read token's data
================  =====  ========  ================================================

The data of an exact write is ``wbus_data[41:0]``, of a record write
``wbus_data[38:0]``, of a default write ``wbus_data[11:0]`` and of a root
commit ``wbus_data[8:0]``.

5.5 Handshake
-------------

APB accesses cross to the core domain by a four-phase request and acknowledge
handshake. The address and write data are held in apb_clk registers, and the
read data and error flag in clk registers, for the whole handshake. The
register file, the staging buffer and the update engine are all in the core
domain. Three rules keep the handshake sound through a reset of either side:

1. The APB side raises a request only while the synchronized acknowledge is
   low.
2. After its own reset the core ignores the request until it has seen it low
   once.
3. A request withdrawn before its acknowledge is abandoned. The core finishes
   a token it has already issued but raises no acknowledge for it.

A CMD write is acknowledged in the cycle after its token is taken at ROOT,
so every lookup sampled after the APB write completes sees the command. The
handshake and the update pipeline are model-checked with both one-sided
resets and the exact sweep. Protocol models gives what the models check,
what they leave out and what they found.

============================
6 Clocks, resets and modes
============================

6.1 Clocks
----------

The two clocks are listed in the following table. They are asynchronous to
each other.

===========  ======  =========  =============================================
Clock        Period  Frequency  Domain
===========  ======  =========  =============================================
``clk``      909 ps  1.1 GHz    pipeline, register file and update engine
``apb_clk``  5 ns    200 MHz    APB side of the handshake
===========  ======  =========  =============================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks, with 5% OCV
on cells and nets and 10% on the macros, which have only a typical view.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF. Only
the request, the acknowledge, the core-in-reset flag (from ``rst_n`` to
apb_clk) and the bridge's view of that flag (from apb_clk to clk) cross
between the domains through two-stage synchronizers. The held address, write data, read
data and error flag are sampled only after the synchronized request or
acknowledge, and their paths carry a maximum delay of one clk period
(909 ps), which is shorter than the two synchronizer stages.

6.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through ``lir_reset_sync`` (two stages). Functional flops use the
synchronized reset synchronously or have none, because no ASAP7 scan flop has
an asynchronous reset. The synchronizer stretches a pulse of any width to at
least two clock cycles, so every pulse resets the whole domain. In
``test_mode`` the synchronizers of the two reset nets are bypassed, and a
pulse then resets a domain's flops only at the clock edges that it holds. The bypass select is an
instantiated ASAP7 AND-OR cell (AO22x2), which synthesis keeps as written, so
with ``test_mode`` at 0 the timer blocks each reset pin at that cell and the
pin reaches only the synchronizers' clear pins.

The effect of each reset alone is given in the following table.

==============  =============================================================
Reset           Effect
==============  =============================================================
``rst_n``       Lookups in flight are lost, descriptors are dropped and
                ``out_valid`` is 0. Roots and defaults become invalid, the
                register file clears and STATUS.CORE_RESET is set. Nodes and
                records keep their contents but are unreachable. A token in
                flight may or may not have written. Every APB transfer ends
                with ``apb_pslverr``. After release the exact sweep runs.
``apb_rst_n``   The APB side gives no ``apb_pready`` and lowers its request.
                Lookups go on with the tables as they stand, and the register
                file and STATUS keep their values. A token already issued
                completes without an acknowledge.
==============  =============================================================

The APB side holds a core-in-reset flag, which ``rst_n`` sets asynchronously
and a two-stage apb_clk synchronizer releases at the second apb_clk edge
after the rise. This synchronizer has no test bypass, because the flag
drives no reset net, so the APB side sees every pulse in both modes. The bridge reads the flag through one more apb_clk flop, so
that all its flops take the same value of the flag at an edge even when
``rst_n`` falls close to it, and that flop has a whole apb_clk period to
settle. The bridge therefore acts on a fall from the second apb_clk edge
after it, and it starts transfers again from the fourth edge after the rise.
While it sees the flag set, an open transfer ends with ``apb_pslverr`` and
the request is lowered, and a new transfer ends with ``apb_pslverr`` without
a request. A transfer that is waiting, for an earlier acknowledge to fall
or for the APB side to leave its own reset, at the edge where the bridge
first sees the flag set is marked. It ends with ``apb_pslverr`` without a
request once the bridge is idle, even where the flag has cleared by then.
The mark is kept through an APB reset and falls with the select. Because the apb_clk period (5 ns or longer) exceeds two clk
periods, the flag is released only after the core has left reset.

At the first edge after a fall the bridge can still raise a request, while
the core can already have left a short reset. The core therefore arms on the
bridge's own view of the flag, which crosses to clk through ``lir_sync``.
After its reset the register file waits until that view shows the core in
reset, and then until it shows the core out of reset with the synchronized
request low. The first wait passes over a view that is still stale when a
short reset ends. The view is released one apb_clk edge before the bridge
can start again and after any request raised before the bridge saw the flag
has been lowered, so the core performs no access after a reset for a
transfer that then ends with ``apb_pslverr``. The handshake needs at least
two clk edges between any two apb_clk edges, which the ratio of 5.5 gives
(see Protocol models). STATUS.CORE_RESET is set by every core reset and
while the core's view of the flag shows it in reset, and it is cleared by
software, so the control plane learns that the roots and defaults may have
been lost. The second term covers a test-mode pulse that holds no clk edge,
which resets no flop of the core. The result register's clock gate opens
at every clk edge in reset and at the edge after the last one, so a result
loaded at a reset's only edge is cleared at the next.

6.3 Modes and scan
------------------

Two modes are timed, as in the following table. There is no capture mode in
the sign-off set.

=========  ===========  =============  ================  ====================
Mode       ``scan_en``  ``test_mode``  ``clk``           ``apb_clk``
=========  ===========  =============  ================  ====================
``func``   0            0              909 ps            5 ns
``shift``  1            1              10 ns (100 MHz)   10 ns (100 MHz)
=========  ===========  =============  ================  ====================

Register banks that load only on a command (the staging buffer, CMD, the
root and default entries and the read data) are clock-gated, and every clock
gate takes ``scan_en`` on its test pin. Scan is full, and the chains are
assigned as in the following table. No chain mixes clocks or ends on a
synchronizer's first stage. The chains are stitched by location after
the first global placement, so ``scan_out`` is 0 in the RTL.

=======  ===========  =================================
Chain    Clock        Flops
=======  ===========  =================================
0 to 6   ``clk``      core domain, balanced in length
7        ``apb_clk``  APB side
=======  ===========  =================================

==========================
7 Floorplan and clocking
==========================

7.1 Outline
-----------

The core is a 4:3 rectangle, wider east to west, at 52% utilization counting
the standard cells of the scan netlist and the macros. The macros take the
area of the following table.

=====================  =================  =====  ==========
Macro                  Size (um)          Count  Area (um2)
=====================  =================  =====  ==========
``fakeram_256x128``    16.72 x 84.0       16     22,472
``fakeram_256x64``     16.72 x 42.0       4      2,809
``fakeram7_2048x39``   20.33 x 166.6      1      3,387
Total                                     21     28,668
=====================  =================  =====  ==========

With a standard-cell area A, the core area is (28,668 + A) / 0.52, its width
W is the square root of 4/3 of that, and its height is 0.75 W. The
standard-cell area is not known yet. The planned outline of about 300 by
225 um (67,500 um2) holds 35,100 um2 of cells, which leaves 6,432 um2 for
standard cells, or 0.134 um2 a cell at the estimate of 48,000. At the 17,000
cells counted from the structure (section 8.4, about 3,100 um2) the outline
would be about 285 by 214 um. The outline is fixed at RTL freeze from the
scan netlist's cell area.

At RTL freeze (RTL of commit 02d780b) the scan netlist holds 3,414.0 um2 of
standard cells. With the macros that makes 32,081.6 um2, so the core at 52%
is 61,695 um2. Rounded up to whole rows and sites, the core is 286.848 by
215.190 um (61,726.8 um2), and the die, with a margin of 2.16 um on each
side, is 291.168 by 219.510 um, a die area of 63,914.0 um2.

7.2 Columns and channels
------------------------

The macros stand in ten columns in data-flow order from west to east: levels
0 to 7, the exact table and the records. The two macros of a level are
stacked with ``u_sram_hi`` to the north, the four exact ways are stacked with
way 0 to the north, and the record macro stands alone. Every column is about
168 um tall (two 84 um macros, four 42 um macros, or 166.6 um).

Macro pins lie on the west edge of an unflipped macro, and each column faces
its channel. Columns pair up across the channels of the following table, and
neighbouring pairs abut back to back (L1 with L2, L3 with L4, L5 with L6, L7
with the exact column).

=======  ====================================  ===========================
Channel  West side, east side                  Holds
=======  ====================================  ===========================
west     west edge, L0                         IN, ROOT, root table
A        L0 (pins east), L1 (pins west)        levels 0 and 1
B        L2 (pins east), L3 (pins west)        levels 2 and 3
C        L4 (pins east), L5 (pins west)        levels 4 and 5
D        L6 (pins east), L7 (pins west)        levels 6 and 7
E        exact (pins east), records (pins      exact search, MERGE,
         west)                                 defaults, REC.A, OUT
=======  ====================================  ===========================

The columns are 170.8 um wide together (nine of 16.72 um and one of
20.33 um). At a width of 300 um that leaves 129.2 um, or 18.5 um on average,
for seven strips: the west channel, channels A to E and a strip east of the
records. Every channel and band is at least 14 um wide so that every row
gets taps. The columns and strips need at least 268.8 um of width and 196 um
of height, and the macros alone at 52% already give 271 by 203 um, so the
minimums hold at any cell count. Channel E is given the largest share,
because it also keeps free area and spare gates for the late change. As
built, the record column stands against the east edge of the core and no
strip lies east of it, so the six channels share the 116.0 um that the
columns leave.

The columns leave 57 um of height at 225 um. A band along the north edge
holds the APB side, the register file, the update engine and the write bus,
which drops into every channel. A band along the south edge carries the clock
trunk and the test ports. The north band holds logic and takes the larger
share.

The fixed outline gives the channel and band widths of the following table,
as the floorplan stage computes them from the cell area of each channel's
units.

=============  ==========  =============================================
Strip          Width (um)  Units
=============  ==========  =============================================
west           18.576      ``u_ingress``, ``u_root``
A, B, C, D     18.576      two tree levels each
E              23.158      ``u_exact``, ``u_merge``, ``u_record``, spares
south band     15.120      clock trunk
north band     31.206      ``u_control``
=============  ==========  =============================================

The control unit is held to the north band by a region. In the 1.1 GHz
database the other units are left free, because a region keeps every other
cell out, and a region over channel E pushed the output buffers away from
their pins (run r06). The placer put most of MERGE, with the default table,
at the foot of channel D beside level 7 (median x of its cells 203 um, against
193 to 212 um for channel D), so the exact results and the record address
cross the level 7 and exact columns. The exact search and the record logic
stand in channel E. Stacked macros stand 0.288 um apart and every macro
origin lies on the 0.048 um M4 track grid, so that the router reaches every
pin. Spare gates (NAND2, NOR2, INV, AOI21, AOI22) and six free flops on
``clk`` without a scan input stand in a strip of channel E beside the record
macro. The 1.3 GHz grade places MERGE in channel E as planned here
(section 10.3).

7.3 Pins
--------

The ports are placed on the edges of the following table, 293 in all.

=====  =================================================================  =====
Edge   Ports                                                              Count
=====  =================================================================  =====
West   ``in_valid``, ``in_desc``                                          97
East   ``out_valid``, ``out_desc``                                        93
North  APB ports, ``apb_clk``, ``apb_rst_n``                              83
South  ``clk`` and ``rst_n`` at the west corner, ``scan_en``,             20
       ``test_mode``, ``scan_in``, ``scan_out``
=====  =================================================================  =====

7.4 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power. The cells' M1 rails
are doubled on M2 and join the M5 straps through a via stack at every
crossing. M5 and M6 spread the current over the core, and dense M5 straps
over each macro pick up its M4 supply pins. M6 and M8 both run east to west,
so M7 straps stand under the M9 straps and join M6 to M8. The via arrays
above M6 are drawn at a cut pitch of 0.078 um (0.114 um from M8 to M9),
because the layout deck wants 45 nm between cuts where the technology LEF
allows 34. The straps of each supply net are listed in the following table.

=====  ===========  ==========  ==========  ==================================
Layer  Direction    Width (um)  Pitch (um)  Placement
=====  ===========  ==========  ==========  ==================================
M5     north-south  0.12        8.64        over the rows, cut at the macros
M5     north-south  0.12        2.16        over each macro
M6     east-west    0.288       10.8        whole core
M7     north-south  0.544       21.6        under the M9 straps
M8     east-west    1.6         10.8        whole core
M9     north-south  1.6         21.6        whole core, as the supply pins
=====  ===========  ==========  ==========  ==================================

Up to run r11 the core M5 straps stood 10.8 um apart. The channels repeat
every 52 um, so at that pitch channels A and B each held a single strap
pair, 7.4 and 9.4 um from the west end of their rows. That pair fed the
whole channel through two-cut vias from M6, and the rails west of it were
fed from one end, which gave 2.97% on VSS at the west edge of channel B. At
8.64 um, a sixth of the channel period, the rows of every channel reach two
pairs, and no point of a rail is more than 4.3 um from a strap in the
channels, 4.9 um in the west strip or 5.7 um in the bands. The static drop
at the Liberty power of the macros is now 1.29% on the worst rail (VDD, in
channel B, run r12), an estimate, and the straps take about 5.6% of the
M5 tracks over the rows instead of 4.4%.

7.5 Clock tree
--------------

The clock enters at the southwest corner, runs east along the south band on
M6 and M7 with a non-default rule, and branches north up every channel. A
trunk buffer stands at every second channel and drives the taps of its own
and the next channel, and each channel's tap drives the tree of the
registers and clock gates in that channel. Each macro gets a buffer of its
own at its clock pin on an ungated leaf. The gated branches are built first,
and the early taps are padded with delay buffers from the arrivals at the
slow corner on placement estimates. Every clock buffer and clock gate is
SLVT. The trunk's rule is 0.16 um wide at 0.072 um spacing, the least wide
width that M6 and M7 allow. The farthest macro clock pin is about 450 um
from the clock pin, so the trunk uses LVT or SLVT buffers. With these,
insertion is expected at about 270 to 320 ps, against more than 350 ps with
RVT.

Placement estimates miss the trunk's layers and rule, so the tree is
balanced a second time at global route. There, each tap gets delay buffers
until the middle of its register arrivals at SS meets the latest tap's, and
each macro's buffer until the macro meets the middle of its own tap's
registers. The insertion and skew targets cover every leaf of ``clk``, the
register and the macro clock pins, and the own clock check judges them at
SS, TT and FF. The following table gives the routed figures of run r12.

======  ==============  ===============  ====================  =================
Corner  Insertion (ps)  Skew, all (ps)   Skew, registers (ps)  Skew, macros (ps)
======  ==============  ===============  ====================  =================
SS      324.4           43.5             43.5                  26.9
TT      247.6           32.4             32.4                  19.1
FF      206.3           26.2             26.2                  15.2
======  ==============  ===============  ====================  =================

Before the second balance the skew over every leaf was 81.1 ps at SS, as
one tap's registers came 30 ps after the others and the macros 10 to 35 ps
ahead of their channel's registers.

``apb_clk`` enters on the north edge and feeds the north band alone.

Hold at the macro inputs is the main repair risk. The write bus and the
addresses reach 21 macros with about 2,600 inputs, each needing 50 ps of hold
at every corner. The write bus and address
registers are therefore clocked and placed to meet hold by arrival where they
can.

=========
8 Budgets
=========

8.1 Timing
----------

The tightest stage is Ln.R, which starts at the macro's clock and ends at the
register after the compares. Its budget at the slow corner is derived in the
following table.

=================================================  ========
Item                                               ps
=================================================  ========
Period                                             909
Setup uncertainty                                  -27
Macro read, 218 ps with the 10% macro derate       -240
Capture setup and clock derate, about              -40
Left for wires out of the macro and the compares   about 600
=================================================  ========

The other budgets follow from the port delays. An input has 909 - 410 - 27
= 472 ps to the IN register, and an output has 909 - 365 - 27 = 517 ps from
the OUT register's clock. Each APB port has 2.5 ns of its 5 ns period. The
address pins of a macro need 50 ps of setup. From
L1.P, L3.P, L5.P and L7.P the path to the next stage crosses two abutting
columns (about 34 um) into the next channel, which the rest of the period
covers easily.

8.2 Latency and throughput
--------------------------

The latency is 29 cycles for every lookup. The input has at least one idle
slot in every ten cycles, so the pipeline carries nine lookups in ten slots
at 909 ps, which is 990.1 M lookups/s against the specification's 990. The
margin is 0.01%, so the testbench measures whole ten-cycle frames in steady
state at exactly 909 ps.

8.3 Power for IR drop
---------------------

The macros' Liberty gives each about 3.1 mW at 1.1 GHz, mostly from its
clock pin (1.345 pJ on each edge). That is more than the specification's
2.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 2.0 mW for
the ``fakeram7_2048x39``, which assume a read every cycle. Together the 21
macros draw about 65 mW against the specification's 48 mW. The sign-off adds
``power.macro_mw`` to the Liberty power, which would give 113 mW, so that
setting is left out and the drop is judged at the higher Liberty power. The
limit is 3% of the supply on each rail. IR-drop figures rest on the
typical-only macro models and are estimates. For the gated macros of
``lir_compact_lp`` the limit is judged at a peak stream instead (section
14.4), and the node macros of ``lir_compact_wide`` at the same peak, each
at 5.0 mW (section 15.9), and of ``lir_compact_wide_fast`` at 5.91 mW, the
same figure at 1.3 GHz (section 16.7).

8.4 Size
--------

The structure counts about 6,300 flops and 10,500 logic cells, about 17,000
cells at synthesis, against the specification's estimate of 48,000. The flops
by unit are estimated in the following table, mostly from the slot register
of about 115 bits (context 64, key 30, control and best-so-far) that every
stage carries. RANGES_PER_NODE is set to 6, its largest value, and can only
lower the count. The first synthesis count replaces the estimate as the
planned size, and nothing is added to reach a size.

==============  ==================================  ============  =====================
Unit            Largest part                        Flops, about  Cells, first synthesis
==============  ==================================  ============  =====================
u_ingress       IN register                         100           123
u_root          root table (64 x 9)                 680           1,563
u_level0-7      three stage registers and compare   470 each      10,761 (1,207 to
                results per level                                 1,416 each)
u_exact         hashes and way compares             100           955
u_merge         default table (64 x 12)             870           1,815
u_record        REC.A and OUT registers             200           414
u_control       staging buffer, RDATA, APB side     500           1,202
top level       reset synchronizer, glue                          469
Total                                               6,300         17,302
==============  ==================================  ============  =====================

The last column comes from the first synthesis of the whole design (run
r02), which held 6,572 registers and 185 clock gates. The count of 17,302
cells replaces the estimate of 48,000 as the planned size. The sign-off
limits keep a ceiling of twice that, 34,600 cells.

8.5 Targets
-----------

The targets of the specification are listed in the following table.

=========================  ==================================  ===========================
Item                       Target                              Measured by
=========================  ==================================  ===========================
Setup and hold             met in ``func`` and ``shift``       sign-off
Latency                    at most 30 cycles                   testbench, workload run
Throughput                 at least 990 M lookups/s            testbench, workload run
Clock insertion delay      at most 350 ps, every leaf of clk   own script
Clock skew                 at most 80 ps, every leaf of clk    own script
SLVT share                 at most 32% of cells                own script
Static IR drop             at most 3% per rail                 sign-off, Liberty power
Size                       about 48,000 cells, estimated       first synthesis
=========================  ==================================  ===========================

=============
9 Late change
=============

After the block closes, the exact-versus-range priority becomes a per-port
option, stored beside the port defaults in the reserved bit 12 of the
default's command data. MERGE is written so that the option joins as one
select between the exact-first and range-first orders. The change lands as
an ECO on the closed database with the outline, pins and macro placement
unchanged and under the same limits, and channel E keeps free area and spare
gates for it.

=======================
10 Speed grade lir_fast
=======================

10.1 Grade
----------

The grade ``lir_fast`` runs the released function, the frozen RTL with the
late change of section 9, at 1.3 GHz in the slot of the 1.1 GHz block. It is
a new implementation from synthesis to GDS, built in ``build/fast`` and
signed off by ``signoff/lir_fast.toml``. The outline, the pins and their
order, the supply pins and the layers are those of the 1.1 GHz database, so
the parent's floorplan does not change. The 1.1 GHz databases stay as they
are and still build from the same scripts. The grade differs from the
1.1 GHz block in the items of the following table.

===============================  ====================  ====================
Item                             1.1 GHz block         lir_fast
===============================  ====================  ====================
``clk`` period, ``func``         909 ps                769 ps
``in_*`` input delay             410 ps                347 ps
``out_*`` output delay           365 ps                309 ps
Lookup rate                      at least 990 M/s      at least 1,170 M/s
Crossing and reset bounds        909 ps                769 ps
MERGE and default table          channel D, as placed  channel E
Spare cells                      strip in channel E    groups in every
                                                       channel and the
                                                       north band
Scan chain order                 by placement          by clock leaf on
                                                       the built tree
===============================  ====================  ====================

The port delays keep the shares of the period that the 1.1 GHz budgets
give (45.1% and 40.2%). ``apb_clk`` (5 ns), shift mode (10 ns), the
uncertainty (27 ps setup, 8 ps hold), the derates, the latency of 29 cycles
and the targets for the clock tree, the SLVT share and the IR drop do not
change. The macros' Liberty power rises with the clock, and the drop is
judged at that power.

10.2 Budgets
------------

At 769 ps the period less the setup uncertainty is 742 ps. The macro read
costs about 240 ps with its derate and the capture setup and clock derate
about 40 ps, which leaves about 462 ps in Ln.R for the wires out of the macro
and the twelve bound compares, against about 600 ps at 909 ps. Paths between
registers lose the 140 ps by which the period shrinks, inputs lose 77 ps and
outputs 84 ps, as their budgets shrink too. The following table gives the
worst path into each class of the 1.1 GHz database (run r12) timed at both
periods by ``make paths``, with the router's timer, and the lever that the
grade applies.

=====================  ==========  ==========  ===========================
Class (capture stage)  At 909 ps   At 769 ps   Lever
=====================  ==========  ==========  ===========================
Ln.R, worst (L2.R)     +113.4 ps   -26.6 ps    SLVT on the compare cones,
                                               macro clock lead
L3.R, L4.R, L5.R,      +117 to     -23 to      as above
L7.R                   +137 ps     -3 ps
Ln.P, worst (L3.P)     +172.5 ps   +32.5 ps    none (macro lead would cost)
MERGE                  +158.1 ps   +18.1 ps    MERGE in channel E
Inputs (IN)            +146.1 ps   +69.1 ps    none
ROOT                   +183.1 ps   +43.1 ps    none
Macro inputs (Ln.A)    +238.7 ps   +98.7 ps    gives up to 30 ps to Ln.R
Outputs (REC/OUT)      +275.5 ps   +191.5 ps   none
=====================  ==========  ==========  ===========================

The levers were planned in this order. Repair swaps the compare cones of
every level to SLVT where a path needs it, within the SLVT cap of 32% (the
1.1 GHz block used 7.9%). The R-stage logic of each level is placed at its
macros' pins by the timing-driven placer, which sees the shorter period.
Useful skew is used only by clocking the macros earlier, because a later
capture in Ln.R would move the shortfall into Ln.P, which keeps only about
+33 ps. A lead of the macro clocks gives a macro read the same time towards
Ln.R, takes it from the paths into the macros' inputs, which keep about
100 ps at 769 ps, and adds it to the hold of those inputs, each of which
needs 50 ps at every corner.

The grade's first layout met every class with the first two levers alone,
the SLVT cells that repair chose being 15.8% of all cells, so the macro clock
lead is not used and the macros are balanced to the middle of their
channel's registers as in section 7.5. A trial with a lead of 30 ps gave
Ln.R 15 to 35 ps more in most levels and less in L5.R, and is recorded in
run r15.

10.3 Floorplan
--------------

The macro columns, the channel widths, the power grid and the clock trunk
are those of section 7. Three things change.

MERGE with its default table and option flops, the exact search and the
record logic, including REC.A, are held to channel E between the exact
column and the record macro during global placement, together with the top
level's result gates. The guide is lifted before repair, so that repair
buffers and the cells around them stay free, and the cells then stay where
global placement put them, as no global placement follows. MERGE then reads
the exact results and writes the record address within channel E, and the
range result and slot of level 7 cross the level 7 and exact columns
(about 34 um) from channel D instead. The result gates join the guide, so
the output buffers stand near the east pins, which lie on M6 over the
record macro. The record macro stands against the east edge of the core,
so no strip lies east of it, and channel E takes the width that the other
strips leave (section 7.2).

Spare cells for a metal-only change stand in 23 groups: three along each of
channels west, A, B, C and D at a sixth, a half and five sixths of the
column height, four along channel E, and four along the north band. Each
group holds four SDFHx1 scan flops, a clock gate (ICGx2) and fourteen gates
of the types that the merge and compare logic use most (two INVx1, two
NAND2x1, two NOR2x1, and one each of AND2x2, OR2x2, XOR2x2, AO21x1,
AO221x1, AO32x1, OAI22x1 and OA332x1), with every gate input tied low
through the group's tie cell. The flops' D pins are tied low, their scan
pins are stitched into the chains, and their clock pins hang on ``clk``, so
they are balanced with the registers around them. The clock gate also hangs
on ``clk``, with its enable tied low and its output open. A change takes a
flop into service by its D and QN, and puts flops on a gated branch by
moving their clock pins to the group's clock gate and its enable to the new
condition, all in metal. The flops are not hung on a gated branch of the
design, because a flop tied low there keeps its power-up value until the
gate first opens, and the sign-off's equivalence proof leaves such a
register undecided. Fixes of the control logic of the kind met in the
design reviews (a gate term, an enable, a reset value) take one to four
flops and up to about ten gates in one unit, so a group holds such a fix,
and no row of a channel is more than about 30 um from a group. The 23 groups
are 460 cells, 1.6% of the placed cells and of their area. The late
change of section 9 (64 flops and 51 gates in one place) stays a change of
the base layers, and a spare 30 um from its loads adds more delay than
Ln.R and MERGE can give, so the spares serve control fixes, not the
compare paths.

As built in release 1.1, the west and north-band groups stand where this
section places them, but the three or four groups of each of channels A to
E stand together at the channel's north end, at 187.4 to 189.3 um, one
above the other. The group placement takes the first free row piece at a
site's height, which is the west channel's, and climbs to the first row that
is free across the die. The floorplan check judges a group's span across
its channel only, so it passed. The 30 um reach holds in the west channel
and the north band, while rows at the south end of channels A to E are up
to about 170 um from a group. Release 1.2 uses the groups at the north end
of channel A, which stand beside the update engine (section 11.6).

The spare flops and clock gates hang on ungated ``clk``, so they are clocked
in every cycle. On the workload at TT, as the sign-off's power check runs
it, the clock pins of the 92 spare flops take 0.146 mW and those of the 23
spare clock gates 0.017 mW. The tree cells and wires that serve them, shared
out by the capacitance of each net's loads, add about 0.33 mW, of which
0.13 mW is in 19 tree buffers that serve the spares alone. The clock
network, the tree cells and wires of ``clk`` and ``apb_clk`` with the clock
pins of all 6,738 registers, takes 13.1 mW, so the spare groups take about
0.49 mW of it (3.8%) and 0.5% of the block's 94.9 mW. Their flops are 1.4%
of the registers on ``clk``, but they are never gated, while most of the
design's registers sit on gated branches. The macros' clock pins are left
out of the clock network, because the typical-only macro Liberty puts each
macro's read energy there (73.5 mW in all); counted in, the share would be
0.57%. These figures are estimates, as the macro models are typical only
(run record r19).

The scan chains are first stitched by placement as in section 6.3, with the
spare flops among the others, and are ordered again once the clock tree is
built and before hold repair. Each chain keeps its flops and its ports,
visits the flops of one clock leaf net together, nearest first, and moves
between leaves in the serpentine order of their middles. A hop within a
leaf sees almost no skew, so most hops need no hold buffer. The floorplan
check reads the layout after the tree, so the rules of section 6.3 (one
clock a chain, no chain ending on a synchronizer's first stage, balanced
lengths) hold for the new order.

10.4 Targets
------------

The targets of the grade are listed in the following table.

=========================  ==================================  ===========================
Item                       Target                              Measured by
=========================  ==================================  ===========================
Setup and hold             met in ``func`` and ``shift``       sign-off
Latency                    at most 30 cycles                   testbench, workload run
Throughput                 at least 1,170 M lookups/s          testbench at 769 ps
Clock insertion delay      at most 350 ps, every leaf of clk   own script
Clock skew                 at most 80 ps, every leaf of clk    own script
SLVT share                 at most 32% of cells                own script
Static IR drop             at most 3% per rail                 sign-off, Liberty power
Size                       at most 34,600 synthesized cells    sign-off
Outline and pins           those of the 1.1 GHz database       sign-off, frozen
=========================  ==================================  ===========================

==========================================
11 Sweep change lir_fast_eco (release 1.2)
==========================================

11.1 Fault
----------

In the released RTL, ROOT takes a pending token when
``tok_pending & ~tok_taken & ~in_lookup``. The update engine moves
``tok_index`` on at the edge where it sees the registered ``tok_taken``, one
cycle after the take, so no token is taken in the cycle right after a take.
The exact sweep of section 5.3 therefore never takes two idle slots in a row,
and an idle slot that directly follows a taken one is lost. On the legal
stream of two idle slots and nine lookups, repeated, the sweep gets one clear
token every 11 cycles, and READY rises 2,819 cycles after the release of
``rst_n`` at the stream's worst phase (section 11.5), where Bergerac-LIR
Interface allowed 2,560. The late change touches only MERGE, so the closed
block ``lir``, its late change ``lir_eco`` and the grade ``lir_fast`` all
carry the fault. No bench run of release 1.1 makes this stream.

The sweep change ``lir_fast_eco`` fixes it on the grade, with the function of
section 10 otherwise unchanged. It is built in ``build/fast_eco`` from the
released function with the patches of ``eco/sweep/`` and signed off by
``signoff/lir_fast_eco.toml``.

11.2 Take rule
--------------

While the sweep runs, ROOT may also take the slot right after a take. ROOT
takes a token in the two cases of the following table. The update engine
does not change.

===========  ==================================================  ======================
Take         Condition                                           Index carried
===========  ==================================================  ======================
First take   ``tok_pending & ~tok_taken & ~in_lookup``           ``tok_index``
Sweep take   ``tok_pending & sweep_taken & ~exact_ready &        ``tok_index + 1``
             ~in_lookup``, with ``tok_index[7:0]`` below 255
===========  ==================================================  ======================

``sweep_taken`` is a new register in ROOT that loads the take in every
cycle, as ``tok_taken`` does, but without a reset. It stands beside the
update engine's registers, where the sweep take and the index are formed
(section 11.6). The token's index is ``{tok_index[10:8], tok_index[7:0] +
sweep_taken}``. The update engine still moves ``tok_index`` on at the edge
where it sees ``tok_taken`` during the sweep. With the take of the cycle
before at 0, ``tok_index`` thus holds the next index to take, and with it at
1 it holds the index taken last, which a sweep take passes by one. Every
idle slot of the sweep therefore takes the next index, and no index is
skipped or taken twice. After the take of index 255 neither case holds, so
nothing is taken, and at the next edge ``tok_pending`` falls and
``exact_ready`` rises as before. The sweep take repeats the update engine's
own condition for moving the sweep on, so the two units agree on every index
without a signal between them, and a change to that condition must be made
in both.

``sweep_taken`` differs from ``tok_taken`` only in the cycle after a take
that a core reset began. Then ``sweep_taken`` is 1 while ``tok_pending`` is
already 0, so neither case holds and the index goes only into a slot that a
lookup loads, which carries no token. From power-up it is known after the
second edge of a core reset, because ``tok_pending`` is cleared at the
first.

Commands are taken by the first take alone, because a sweep take needs
``exact_ready`` at 0 and commands wait for it. A command thus keeps one token
at a time and takes no slot right after its own. The node enables and the
root-table write (``node_ce_q``, ``node_we_q``, ``root_write``) follow the
first take alone, since a sweep take is always a clear token, which needs
none of them. A core reset clears ``tok_pending``, ``tok_taken``,
``tok_index``, ``exact_ready``, the count of tokens in flight and the slots,
so a reset in mid-sweep restarts the sweep at index 0. The exact-enable mark
is unchanged. A lookup takes ``exact_ready`` at ROOT, so one that passes ROOT
in the cycle right after the take of index 255 still ignores exact hits,
which changes no result because no entry can be written before READY.

The clock gate of ROOT's slot register opens for a lookup, a take, or, while
the sweep runs (``tok_pending & ~exact_ready``), in every cycle. The slot
then loads in cycles that carry neither a lookup nor a token, which the
token and lookup bits mark as empty, and the enable does not wait for the
sweep take. This adds clock power to ROOT's slot register for the sweep's
260 to 2,562 cycles only.

11.3 Clear tokens downstream
----------------------------

A sweep take builds its slot in ROOT from ``tok_index``, which still holds
the index taken before, so its port field (``tok_index[5:0]``) and node field
(``tok_index[7:0]``) lag one index behind the command's. What each unit reads
of a clear token, as read from the RTL, is given in the following table.

==================  ==========================================  ==========================================
Unit                Reads of a clear token                      Port and node fields
==================  ==========================================  ==========================================
``u_root``          builds the slot with op 7 and the index of  the port field selects the root entry
                    section 11.2, with no node access and no    that the context field carries
                    root write
``u_level0-7``      token bit, op and sel (no node access at    node field on level 0's address pins with
                    any level), and the index, which becomes    chip enable low, then replaced by the
                    the next level's node field                 index. The VIDs reach only compares whose
                                                                registers load after a lookup's read
``u_exact``         token bit, op 7 (all four ways enabled and  not read. The key is loaded at EX.H and
                    written with 0), and index bits 7:0 as      goes no further, because EX.A loads it
                    every way's address at EX.A                 only for a probe or a read
``u_merge``         token bit, op (no default write, read or    the port field selects a default entry,
                    record access), and the index as the        whose kind and index are loaded into the
                    record address, which is not enabled        MERGE register and REC.A
``u_record``        token bit, which raises ``tok_done``        kind, index and context are masked from
                                                                ``out_desc`` by the lookup bit, and
                                                                ``rd_data`` loads only for a read
==================  ==========================================  ==========================================

Since release 1.2 the slot register also loads, while the sweep runs, in
cycles that carry neither a lookup nor a token. Such an empty slot holds
``in_desc`` as it stands, which the interface leaves free in an idle slot,
with its lookup and token bits at 0. Every stage qualifies its macro
enables, writes and result with those bits, as for any empty slot that a
stage passes on, so an empty slot accesses no macro, writes no table and
reaches no output. The four-state reset check drives ``in_desc`` unknown in
idle slots through a sweep and sees no unknown at the outputs, on the RTL
and on the final netlist.

A sweep token's port and node fields therefore decide nothing, although two
units read them. MERGE reads the port field to select a default entry, and
level 0's macros see the node field on their address pins. Neither reaches a
write, a macro access, an output or the count of tokens in flight. During
the sweep every default entry is invalid, so MERGE picks kind 0 for every
clear token. The only field that acts is the index, which EX.A writes.

11.4 Tokens in flight
---------------------

With the input idle from the release, the 256 clear tokens are taken back to
back. The stage registers from ROOT (edge 2 of section 3) to EX.H (edge 23)
are 22, so 22 clear tokens stand between ROOT and the first write at EX.A,
against 11 when a take needs the cycle after it free. ``in_pipeline`` counts
a token from the edge that sees its ``tok_taken`` to the edge that sees its
``tok_done``, which is 27 edges, so it reaches 27 (14 before the fix). Its 5
bits hold 31. BUSY of a command issued behind the sweep still falls only when
its own token leaves at OUT, because the count covers the tail of the sweep.

11.5 Sweep bound
----------------

Bergerac-LIR Interface, section 3, defines the legal input: "The parser must
leave ``in_valid`` at 0 in at least one cycle of every ten consecutive
cycles." In this section edge n is the n-th rising edge of ``clk`` after
``rst_n`` rises at the port, edge 1 being the first that meets the recovery
time of the reset synchronizer's first stage. Slot n is the value of
``in_valid`` sampled at edge n. The registers on the way from the release to
READY are listed in the following table, with their edges on the worst legal
stream, one idle slot in ten with the idle slots at edges 2, 12, 22 and so
on. This is derived from the RTL.

============  ================================  =============  =====================================
Edge          Register                          Unit           Loads
============  ================================  =============  =====================================
1             reset synchronizer, first stage   u_core_reset   1
2             reset synchronizer, second stage  u_core_reset   1, so ``core_rst_n`` rises
3             ``tok_pending``                   u_update       1, the first clear token waits
3             input register (``lookup``)       u_ingress      slot 3, the first that the core keeps
12            input register                    u_ingress      0, the first idle slot the sweep uses
13            ROOT register, ``tok_taken``      u_root         clear token 0
14            ``tok_index``                     u_update       1
12 + 10i      input register                    u_ingress      0, idle slot i (i = 0 to 255)
13 + 10i      ROOT register, ``tok_taken``      u_root         clear token i
2,562         input register                    u_ingress      0, idle slot 255
2,563         ROOT register, ``tok_taken``      u_root         clear token 255
2,564         ``exact_ready`` (STATUS.READY)    u_update       1
============  ================================  =============  =====================================

The input register and ``tok_taken`` are held in reset at edges 1 and 2, and
``tok_pending`` is 0 until edge 3, so slots 1 and 2 carry no token even when
idle. A take in the cycle after the edge that samples an idle slot k loads
the ROOT register and ``tok_taken`` at edge k + 1, and the update engine sees
``tok_taken`` with index 255 and loads ``exact_ready`` at edge k + 2. READY
therefore rises at edge k + 2, where k is the slot of the last clear token.

After the fix, every idle slot from slot 3 on is taken until index 255 has
been taken, by a first take when ``tok_taken`` is 0 and by a sweep take when
it is 1. The slots 3 to 12, 13 to 22, and so on up to 2,553 to 2,562, are 256
windows of ten cycles that do not overlap, and the rule puts an idle slot in
each. The last clear token is thus taken at slot 2,562 at the latest, and
READY rises at edge 2,564 at the latest on every legal stream. The stream of
the table reaches it, so the figure is exact. With the input idle from the
release READY rises at edge 260, and on two idle slots and nine lookups at
edge 1,412 at the latest.

Before the fix, an idle slot right after a taken one is lost. After a take
at slot k the rule puts an idle slot in slots k + 1 to k + 10. If it is slot
k + 1, which is lost, the rule puts another in slots k + 2 to k + 11, and
that one is taken, because the slot before it was not. Takes are therefore
at most 11 slots apart, the first is at slot 12 at the latest, and READY
rises at edge 12 + 11 x 255 + 2 = 2,819 at the latest. Two idle slots and
nine lookups, repeated, with idle pairs at slots 1 and 2, 12 and 13, 23 and
24 and so on, reach it. Its other phases give 2,809 to 2,818. On a stream
whose idle slots never come two in a row, such as one idle slot in ten, the
old rule takes every idle slot as the new one does and also gives 2,564.

Bergerac-LIR Interface, section 4, bounded the sweep at 2,560 cycles after
the core leaves reset. That figure counts the 256 windows of ten cycles and
leaves out the two synchronizer stages before them and the ROOT register and
``exact_ready`` after the last take. The bound is restated as READY at edge
2,564 after the rise of ``rst_n`` at the port, at the latest, on any stream
that keeps the rule from that rise on. This states the reference point and
moves no figure, because the released RTL gives 2,564 on the one-in-ten
stream as well, and the locked testbench has always accepted 2,560 plus 4
cycles from the release. After the fix every legal stream meets the bound,
and before it the two-in-eleven stream misses it by 255 cycles.

The rule as the interface states it leaves two points open, which the bound
must fix:

1. It does not say whether it holds through a core reset and the first edges
   after the release. The bound needs it from slot 3 on. Read as starting at
   slot 4, from which Bergerac-LIR Interface, section 7, first promises that
   a descriptor is accepted, it lets the first idle slot come at slot 13 and
   READY at edge 2,565. The interface therefore states the bound for a
   stream that keeps the rule from the rise of ``rst_n``.
2. Edge 1 is the first edge that meets the recovery time of the
   synchronizer's first stage. A rise of ``rst_n`` within the recovery time
   of the edge before it can still load that stage with 1, one edge early,
   which moves every edge of this section one earlier and never later.
   Counted from the first edge after the rise instead, such a rise gives
   one edge more (2,565). The testbench releases ``rst_n`` away from the
   edges of ``clk``.

The argument also rests on the following, which hold in the RTL:
``tok_pending`` stays 1 from edge 3 until the take of index 255 has been
seen, because the update engine drops it only at the edge that sees that
take; no other token uses an idle slot during the sweep, because commands
wait for READY; and the repeated lookup flag of section 11.6 equals the
input register in every cycle. An APB reset does not stop or delay the
sweep.

At 769 ps, edge 2,564 falls 1.97 us after the release.

11.6 Layout
-----------

The change is taken in metal on the grade's released layout, the DEF that
``make fast`` rebuilds to the hash of release 1.1. No cell is added,
removed, moved or resized, the fill stays, and the clock tree, the outline
and the pins are those of release 1.1. The patched RTL is the reference of
the sign-off's equivalence, and ``signoff/lir_fast_eco.toml`` holds the
layout against the grade's with ``base_layers``, ``outline``, ``pins``,
``pin_order`` and ``clock_tree``, and every layer from V5 up.

Section 7.2 places ROOT in the west channel, whose spare groups, with those
of the north band, were to take this change. As built, ROOT's logic stands
in channel A at y = 55 to 145 um, and the update engine's ``tok_index``
registers at the channel's north end (x = 40 to 51 um, y = 187 to 189 um),
where the three groups of channel A also stand (section 10.3), with group
north1 14 um above them. The west channel's groups lie beyond
level 0's macros, which block M1 to M4, and a route over them needs M6. The
change therefore uses the groups A1, A2, A3 and north1, beside the registers
that it reads, and its outputs run down channel A to ROOT on M2 to M5.

At 769 ps and the SS corner, a spare gate (RVT, x1 for most types) takes 70
to 160 ps, and the run from the north end of channel A to ROOT's slot
register about 30 ps more than a local net. The change is built so that the
index and the sweep take are formed from registers beside the groups, and
the nets that ROOT's tightest paths read gain no load:

* Four spare flops stand beside the update engine. ``spare_A1_sdfhx1_0``
  is ``sweep_taken`` itself, which loads the take. ``spare_A1_sdfhx1_1``,
  ``_2`` and ``_3`` repeat ``tok_index[0]``, ``tok_index[1]`` and the
  lookup flag (``u_ingress.lookup``, the input register) from their
  registers' D nets, so that the index and take logic reads them instead
  of outputs that also drive ROOT. The originals, like the spares, are on
  ungated ``clk`` (their enables are multiplexers at D), so a repeated
  register has the same next state as its original in every cycle, and the
  sign-off's equivalence proves each copy against the patched RTL. The
  spare flops stay in their scan chains, and their outputs still feed the
  next flop's scan input.
* The index is ``tok_index[k] ^ carry[k]``, with the inverted carries
  ``~sweep_taken | ~&tok_index[k-1:0]`` formed from the index bits in at
  most three gates and ``sweep_taken`` joined last. Four bits use the groups'
  XOR2x2 gates, and four form the XOR from a NAND2 and an AND2x2 whose
  other input is the next carry. Each index bit leaves the group through an
  x2 gate.
* The sweep take is an AO32 of ``sweep_taken`` and an OA332 of
  ``tok_index[7:0] != 255``, the repeated lookup flag and
  ``tok_pending & ~exact_ready``. An OR2x2 joins it to the first take,
  which ROOT forms and sends up the channel for this (the one path that
  runs up and back), and drives the take back to ROOT's reset gate of
  ``tok_taken`` and ``token_q``. The slot register's clock gate takes
  ``in_lookup | (tok_pending & ~exact_ready)``, formed from the repeated
  lookup flag by an inverter and an OR2x2, in place of the lookup flag,
  and the first take as before.

The spare cells in service are given by type in the following table. The
instance list of ``make sweep-report`` names each one with its pins.

==========  =====  ==============================================================
Type        Cells  Use
==========  =====  ==============================================================
SDFHx1      4      ``sweep_taken``, copies of ``tok_index[1:0]`` and the lookup flag
XOR2x2      4      index bits 4 to 7
AND2x2      4      index bits 0 to 3
NAND2x1     7      index bits 0 to 3, prefix terms, the 255 test
NOR2x1      5      the 255 test, ``tok_pending & ~exact_ready``
OR2x2       4      a carry, a prefix term, the take, the clock gate's enable
AO221x1     3      carries and prefix terms of three inputs
AO21x1      3      carries and prefix terms
AO32x1      4      three carries, the sweep take
OA332x1     1      the idle condition
INVx1       3      ``sweep_taken``, the lookup flag, a prefix term
==========  =====  ==============================================================

The patch moves the pins of 69 nets: 38 new nets, 18 that gain a pin and
13 that only lose one. A net that only loses pins keeps its wire less the
branch to the moved pin. The new and gaining nets are routed on M2 to M5 in
a session where every other net's wire is held as special wiring, so the
router moves no other net, and their wiring is then put back into the held
layout. The 42 spare cells are 9% of the 460 spares. Channels B to E and
the west channel keep all their groups and the north band three of its
four. Groups A1 to A3 and north1 keep no AND2x2, OR2x2, XOR2x2 or AO32 for
a later change, so a later fix there has no x2 gate within reach.


===========================================
12 Sweep change lir_eco_sweep (release 1.3)
===========================================

12.1 Change
-----------

Release 1.2 fixed the exact sweep on the grade alone. ``lir_eco``, the
1.1 GHz block with the late change, is the database that chip integration
takes, and it still raises READY as late as edge 2,819 on two idle slots and
nine lookups (section 11.5). ``lir_eco_sweep`` takes the take rule of
section 11.2 onto it, with the RTL of ``lir_fast_eco`` (the frozen RTL, the
late change's patch and the patches of ``eco/sweep/``) synthesized at
909 ps. It starts from the late change's routed database, whose final DEF
``make`` rebuilds to its released hash (``f0d35bb324eb``), is built in
``build/eco_sweep`` by ``make eco-sweep`` and is signed off by
``signoff/lir_eco_sweep.toml`` under the 1.1 GHz limits unchanged. The
patched RTL is the reference of the sign-off's equivalence.

READY is counted in edges of ``clk``, so the figures of section 11.5 hold at
909 ps. The testbench of release 1.2, run at 909 ps on the patched RTL by
``make eco-sweep-bench``, brackets each READY edge with STATUS reads,
and every bracket holds the model's edge or meets its bound (2,564 on one
idle slot in ten, 1,412 on idle pairs, 1,034 on idle threes, 260 with the
input idle, 512 after a second core reset at edge 150). On the RTL of ``lir_eco`` the same bench fails its
``core_reset`` run, with READY between edges 2,908 and 2,985 on padded idle
pairs, where the model gives 2,959 (``make eco-sweep-bench-released``).

12.2 Placed, not in metal
-------------------------

The spares of the 1.1 GHz database are gates and six flops without a scan
input, in a strip of channel E beside the record macro. The nearest spare of a
new gate's function stands 220.8 um away, and the change
needs a new register, ``sweep_taken``, which as a flop without scan would
break full scan. The change is therefore placed as the late change was. New
cells take free sites beside ROOT's registers, every existing cell is
locked, and the frozen table of the configuration keeps the outline, pins,
pin order, placement and clock tree of ``lir_eco``, with ``sweep_taken`` as
its only exception.

The router's netlist update maps the patch to 20 cells, one of them the flop
``sweep_taken`` (SDFHx1), removes none and proves 1,058 nets equal. The new
and rewired gates reach 12 registers. These are the index bits of ROOT's
slot register (``slot_q[64]`` to ``slot_q[71]``, index bits 7:0),
``tok_taken``, ``token_q``, ``sweep_taken`` and the enable of the slot
register's clock gate.

12.3 Placement, clock and scan
------------------------------

The new cells are legalized beside the pins that they drive, with every
existing cell locked. Fill within 4 um of a new cell gives way and comes
back wherever no cell then stands (121 fill cells removed, 18 added). The
cells stand as in the following table.

======================  ===========================  ===========================  ==================================
Group                   Cells                        Position                     Beside
======================  ===========================  ===========================  ==================================
Index                   four AO32x1, three XOR2x2,   x = 103 to 105 um,           ``slot_q[64]`` to ``slot_q[71]``
                        an OR2x2, a NAND2x1          y = 177 to 187 um
``sweep_taken``         SDFHx1                       (103.572, 182.790) um        the index logic
Take and enable         NOR2x1, INVx1, AO32x1,       x = 148 to 153 um,           ``tok_taken`` (152.1, 186.0 um)
                        AO221x1, five setup buffers  y = 182 to 188 um            and the slot clock gate
Shared terms            three INVx1, AND2x2,         x = 110 to 117 um,           the north row between the two
                        OA211x2, OR2x2               y = 187.4 to 187.7 um
Hold buffers            five BUFx2, one BUFx4        at the pins they serve       (section 12.4)
======================  ===========================  ===========================  ==================================

``sweep_taken`` loads the take in every cycle, as ``tok_taken`` does, so it
needs an ungated clock. The netlist update hangs its clock pin on the clock
net of a level 3 macro, and the clock stage moves it to the leaf of the
nearest flop that ``clk`` reaches through buffers alone. That flop is
``u_root.node_we_q``, 10.5 um away, on leaf ``clknet_leaf_6_clk_tap_B``,
whose driver stands 7.4 um from ``sweep_taken``. The tree gains no cell.

``sweep_taken`` is stitched after ``node_we_q`` on that flop's chain
(chain 1, on ``clk``), so ``slot_q[76]``, which followed ``node_we_q``,
now follows ``sweep_taken``. The chains on ``clk`` hold 927, 928, 927, 927,
953, 965 and 927 flops and the ``apb_clk`` chain 84, so the longest is
within 10% of the shortest (section 6.3) and no chain mixes clocks.

``make eco-sweep-report`` lists every cell added with its type and position,
every existing instance resized or reconnected with its reason and every
net rerouted with its layers (``build/eco_sweep/reports/instances.txt``).
``make eco-sweep-picture`` draws the change over the layout.

12.4 Repair
-----------

Setup repair works on the patch's cells alone, with every other cell and
net held, on placement estimates, and aims 50 ps above the router's aimed
view (the flow's margin of 10 ps and 40 ps more, as for the late change).
Before it, the aimed view read the slot clock gate's enable at -104.3 ps at
SS. That path runs from ``tok_index[2]`` through the existing all-ones
detect of the index to the new take logic and the enable gate beside the
clock gate. Repair added five buffers on the take and enable nets and
swapped the threshold voltage of two existing cells in place
(``u_root._2118_`` AND2x2 from R to SL, ``u_root.rebuffer2877`` BUFx2 from
R to L). No existing cell moved or was removed.

Hold repair puts a BUFx2 in front of every endpoint of the change that
keeps less than 10 ps at any corner in the aimed view, in rounds. Two rounds
placed one buffer on ``slot_q[64]/D`` and two on ``slot_q[76]/SI``, the
next flop of the new scan hop, and the repair's own buffering placed two
more (a BUFx2 and a BUFx4). The change's
endpoints at FF went from -12.6 ps to +10.4 ps in the aimed view.

Sign-off trial esw_t2, with these buffers, gave the block's worst hold at
3.818 ps against the goal of 3.829 ps. The path is the scan hop
from ``u_ingress.ctx[47]`` into ``u_root.slot_q[53]/SI``, at FF in both
modes, the block's worst in ``lir_eco`` as well. A new net, the output of
the take-side buffer ``rebuffer11993``, runs on M4 for about 1.5 um on the
track beside the slot register's gated clock net (``u_root._0577_``, the
clock gate's output). The router's view without its aim puts the gated
clock 0.035 ps later, and the sign-off's hold on the hop fell by 0.011 ps.
The router's views read that path at 12.8 ps (aimed) and 26.9 ps (without
the aim), so they cannot judge it. One BUFx2 in front of
``slot_q[53]/SI`` (at 8.9, 95.6 um) gave 4.35 ps in trial esw_t3 and in
sign-off run esw_r02. The next worst path, ``ctx[59]`` into
``slot_q[87]``, keeps about 4.4 ps as in ``lir_eco``.

12.5 Paths of the change
------------------------

The worst path into each group of the change's endpoints, before the change
(``lir_eco``) and after it, is given in the following table, on the
router's timer without its aim in mode ``func``
(``build/eco_sweep/reports/paths.txt``, run record r22). This view reads the
block's worst setup 13 ps below sign-off and its worst hold 8 ps above it.
The scan hops are the scan input after ``node_we_q`` before the change, and
those into and out of ``sweep_taken`` after it.

=========================================  ==========  ==========  ==========  ==========
Endpoints (worst)                          SS setup    SS setup    FF hold     FF hold
                                           before      after       before      after
=========================================  ==========  ==========  ==========  ==========
slot register, index bits                  +528.0 ps   +269.1 ps   +34.9 ps    +47.7 ps
take: ``tok_taken``, ``token_q``,          +485.6 ps   +343.4 ps   +67.2 ps    +51.7 ps
``sweep_taken``
slot register's clock gate enable          +456.7 ps   +250.9 ps   +152.9 ps   +148.0 ps
scan hops                                  +643.1 ps   +614.9 ps   +34.0 ps    +43.2 ps
whole block                                +113.4 ps   +113.4 ps   +11.9 ps    +11.9 ps
=========================================  ==========  ==========  ==========  ==========

Before repair the routed change read +122.9 ps (enable), +171.0 ps (take)
and +193.3 ps (index) at SS in this view. In ``shift`` at FF every group
keeps its ``func`` figure except the take (+54.6 ps), and every ``shift``
setup path keeps more than 5 ns. At TT the four groups keep +78.3, +71.8,
+191.6 and +76.8 ps of hold after the change. The block's worst setup path,
a macro read into ``u_level2.r_hit[1]``, is not part of the change, and its
figure rests on the typical-only macro models.

12.6 Goals
----------

The goals of the configuration were written after one trial of the layout
stages and before its first sign-off run, and were not moved. The patch maps
to 20 cells, and the late change's repair added 21 cells for its 64 flops,
about one in three. A repair cell is therefore allowed for each of the 12
registers whose input cone changes and for the 2 scan hops of
``sweep_taken``, 34 cells in all. The route starts with 47 nets of the patch
without wires, and the late change rerouted 507 nets for its 284, so the
nets rerouted are at most 47 x 507 / 284 = 83.9, rounded up to 84. The
goals and the figures of sign-off run esw_r02 are given in the following table.

============================  ======================  ======================
Goal                          Limit                   Run esw_r02
============================  ======================  ======================
Cells added                   at most 34              31 (20 of the patch,
                                                      5 setup, 6 hold)
Nets rerouted                 at most 84              65
Worst setup, block            at least +126.54 ps     +126.54 ps, estimate
                              (``lir_eco``, r21)      (same path)
Worst hold, block             at least +3.829 ps      +4.35 ps (3.818 ps in
                              (``lir_eco``, r21)      trial esw_t2)
Frozen layout                 kept, except            kept
                              ``sweep_taken``
READY, one idle slot in ten   by edge 2,564           met, testbench at
                                                      909 ps
============================  ======================  ======================

The instance list gives the frozen check's counts of esw_r02 (31 cells
added, none removed or moved, 2 resized, 65 nets rerouted), and
``make eco-sweep-instances-check`` compares them. Three of the 65 nets were
only moved aside. The list also names the 25 existing instances that the
change reconnects, among them the 12 loads of the take net, now driven by
``rebuffer11993``, and the scan inputs of ``slot_q[76]`` and ``slot_q[53]``.
The other limits of the 1.1 GHz block are judged by the sign-off and the own
checks in run esw_r02 and run record r22.


===============================================
13 Compact derivative lir_compact (release 1.4)
===============================================

13.1 Derivative
---------------

The router's next chip gives each of its eight resolvers a smaller slot.
``lir_compact`` lays out the function of ``lir_eco_sweep`` anew in a 4:3
outline at 60% starting utilization. It is a new implementation, as the
grade is, from synthesis to GDS, and it changes no function. Its RTL is
that of ``lir_eco_sweep`` (the frozen RTL with the late change's patch and
the patches of ``eco/sweep/``, written by ``make sweep-src``), which is the
reference of the sign-off's equivalence, and its testbench is that
release's, run at 909 ps. It is built in ``build/compact`` by ``make
compact`` (``make GRADE=compact`` with any flow target) and signed off by
``signoff/lir_compact.toml``. The locked limits are those of the 1.1 GHz
block with the derivative's outline in place of the 1.1 GHz die: a die of
at most 55,850 um2 with a width to height ratio of 1.32 to 1.335.

The derivative keeps the ports of ``lir_eco_sweep`` on the same edges in
the same order, and its configuration's frozen table holds the pin order
against that database's final DEF. It does not fit the slot of the 1.1 GHz
block, and the 1.1 GHz block does not fit its slot.

13.2 Outline
------------

The outline is derived as in section 7.1 from the derivative's own scan
netlist, at 60%. The derivation is given in the following table.

==============================================  ======================
Item                                            Value
==============================================  ======================
Standard cells, scan flops at twin area         3,445.6 um2
SRAM macros (21)                                28,667.6 um2
Core at 60%                                     53,522.0 um2
4:3 outline                                     267.1 x 200.4 um
Core on whole sites (0.054 um) and rows         267.138 x 200.610 um
Die, with the 2.16 um margin                    271.458 x 204.930 um
Die area, width to height                       55,630 um2, 1.3246
==============================================  ======================

The die is 13.0% smaller than the 63,914 um2 of the 1.1 GHz block. The
standard cells of the routed derivative cover 4,408.0 um2, so cells and
macros cover 61.7% of the core.

13.3 Channel floor
------------------

The columns, their order and pairing, the channel roles and the bands are
those of section 7.2. The columns take 170.81 um of the core's width and
leave 96.33 um to six channels, 16.05 um each on average. In the 1.1 GHz
flow the least channel is 14 um of rows with a 2.16 um halo on each side,
18.576 um on whole sites, and six of those would need a core 282.3 um wide
(design review, U1). The derivative therefore takes channel rows of 11.5 um
with the same halos, which gives a least channel of 16.038 um on whole
sites. The halos stay, because the macros of channels A to E face their
pins into the channel from both sides, and the hold buffers in front of the
macro inputs stand in the halo's edge rows. The channel widths follow in
the following table.

=============  ============  ====================  ========================
Strip          Width (um)    Rows (um)             Units
=============  ============  ====================  ========================
west           16.038        13.878                ``u_ingress``, ``u_root``
A, B, C, D     16.038 each   11.718 each           levels 0 to 7
E              16.138        11.818                ``u_exact``, ``u_merge``, ``u_record``
south band     12.690        11.610                clock trunk
north band     19.056        17.976                ``u_control``
=============  ============  ====================  ========================

The same row floor sets the south band (section 7.2), which leaves the
north band 19.06 um, 61% of the 1.1 GHz block's 31.2 um.
The floor was set from a trial at placement and global route before the
outline was fixed (run record r24). Every row piece of a channel holds a
tap cell at each end, so no cell is more than 12.4 um from a tap (rule: 30
um). Global route had no overflow, and the router found the layout
routable, with its tightest spot in channel E. The congestion map of the
open tool's global route gives the figures of the following table, in
gcells of 0.57 um.

=============  =============  ============
Strip          Worst          Mean
=============  =============  ============
west           74.3%          12.6%
A              83.8%          27.8%
B              83.8%          33.4%
C              89.2%          39.6%
D              91.9%          37.9%
E              82.9%          41.5%
north band     86.1%          14.5%
south band     72.2%          11.9%
=============  =============  ============

The north band's worst gcells lie above channel D, where the write bus
turns down into levels 5 to 7. Detailed routing left no violation, and
every macro pin is reached. The flow's ceiling on routed utilization is
63%, one point above the highest utilization that the trial routed without
a violation (62.0%), since no denser layout was routed. The 1.1 GHz flow's
0.60 would fail the derivative by design.

13.4 Power grid
---------------

The grid is that of section 7.4 but for the core M5 straps. Channels A to
D repeat every two 256x128 columns and one least channel, 33.44 + 16.038 =
49.478 um, and the straps stand at a sixth of that, 8.246 um, so every
channel sees the same straps. Rows of channel A run from 37.078 to 48.796
um. A first pair at 2.16 um plus the offset plus four pitches, with a
second pair one pitch on within the rows, needs an offset of 1.93 to 5.09
um; the west channel and channel E allow as much, and the offset is 3.5
um. The rows of every channel therefore reach two strap pairs. The static
drop at the Liberty power of 1.1 GHz is 1.16% on VDD and 1.05% on VSS
(estimate, section 8.3), at the tree buffers of levels 6 and 7.

13.5 Pins
---------

Each pin of the 1.1 GHz block keeps its edge, layer, shape and order. Its
centre keeps its share of the edge's length on the smaller die, on the
nearest track of its layer, and the placement stops if two pins of a
layer fall on one track. The descriptor inputs therefore stay within the
column span of the west edge, the APB pins within the middle third of the
north edge, and ``clk`` 5.45 um from the core's west end.

13.6 Spare groups
-----------------

The derivative has the grade's 23 spare groups (section 10.3), with their
flops on the chains. Each stands on its channel's middle line at equal
steps up the columns: three at a sixth, a half and five sixths of the
column height (43.0, 99.3 and 155.6 um) in each of channels west and A to
D, four at an eighth, three eighths, five eighths and seven eighths in
channel E, and four along the north band. The group placement takes the
row piece under the group's own site, so no row of a channel is more than
28.1 um from a group. The floorplan check holds each group of the
derivative to its site (its cells start in the site's row and reach at most
5 um above it). It fails on the derivative's own placement with groups A1
and A2 moved to the north end of channel A (``make GRADE=compact
check-floorplan-fails``). The grade keeps its placement, and the rule is
not applied there (section 10.3).

13.7 Clock and hold
-------------------

The trunk, taps and macro buffers are those of section 7.5 on the shorter
die. Three hold levers of run record r19 were tried one at a time on the
trial's layout before they were taken, starting from 6,173 hold buffers.
A hold margin of 5 ps alone took away 117 of them, and a 30 ps macro clock
lead 984. Repairing hold once at global route, and not also after the tree
on placement estimates, took away 385 more with the lead, and the three
together 2,040, which met the cell area goal. Shared leaves were not
tried. With the lead, the worst path into a macro keeps about 100 ps of
setup at SS (write data of the exact table, read with the sign-off's
parasitics).

In the first sign-off run (cmp_r01) two scan hops in REC missed hold at FF
by 5.5 ps, where the repair's view read +5.6 ps. The launch and capture
clocks reach them through REC's two clock gates, whose branches differ by
one buffer level. The sign-off's extraction gave the trunk and tap nets,
routed under the trunk rule at 0.16 um, 2.3 to 3.4 times the resistance
that the flow's extraction gave them, while other nets agreed within 2%.
The two extractions therefore put the branches' arrivals about 19 ps
further apart at sign-off. The same cause explains the gap of 9 to 23 ps
on the scan hops into ROOT's slot register of ``lir_eco_sweep`` (section
12.4). Read into the router with the sign-off's FF parasitics, the hop from
``u_ingress.ctx[47]`` into ``u_root.slot_q[53]`` gives -0.9 ps where the
flow's parasitics give +24.2 ps, and there too the nets under the trunk
rule (the trunk and the west tap) read 2.5 to 3.2 times the flow's
resistance while the other clock nets agree within 1%. The released
databases keep their layouts. The derivative's trunk keeps the rule's spacing at the default
width (0.032 um), and the two views then agree on those hops within 0.4
ps.

Clock insertion at SS is 315.2 ps at most over the 6,670 register and
macro clock pins of ``clk``, and skew 50.9 ps (the worst of SS, TT and FF).

13.8 Paths
----------

The worst paths at sign-off are listed in the following table.

=========================  ======================================================  ============
Check                      Path                                                    Slack
=========================  ======================================================  ============
Setup, ``func``, SS        ``in_desc[89]`` to ``u_ingress.key[23]``                +104.7 ps
Hold, ``func``, FF         ``u_merge.g_entry[19].range_first`` to the next flop     +12.1 ps
                           of its chain (scan hop)
Hold, REC scan hop, FF     ``u_record.a_subif[2]`` to ``u_record.out_desc[18]``     +14.3 ps
=========================  ======================================================  ============

The worst setup path is a descriptor input, whose hold buffers (the port's
least delay is 0) share the 410 ps budget with its logic. The paths inside
the block keep more.

13.9 Targets
------------

The targets of the derivative against its figures (run cmp_r02) are listed
in the following table.

=========================  ==================================  ====================
Item                       Target                              Figure
=========================  ==================================  ====================
Setup and hold             met in ``func`` and ``shift``       +104.7 ps, +12.1 ps
Latency                    at most 30 cycles                   29
Throughput                 at least 990 M lookups/s            990.1
Clock insertion delay      at most 350 ps, every leaf of clk   315.2 ps
Clock skew                 at most 80 ps, every leaf of clk    50.9 ps
SLVT share                 at most 32% of cells                11.0%
Static IR drop             at most 3% per rail                 1.16% (estimate)
Size                       at most 34,600 synthesized cells    17,326
Die area                   at most 55,850 um2, ratio 1.32 to   55,630 um2, 1.3246
                           1.335
Cell area (own goal)       at most 4,428 um2                   4,408.0 um2
Ports                      edges and order of lir_eco_sweep    sign-off, frozen
=========================  ==================================  ====================

=============================================
14 Power change lir_compact_lp (release 1.5)
=============================================

14.1 Power at line rate
-----------------------

``lir_compact_lp`` is the compact derivative of section 13 with the clock
of each of its 21 SRAM macros gated by the macro's own ``ce``. It changes
no function. Its RTL is that of ``lir_compact`` with the power change's
patch (``eco/power/rtl.patch``), which ``make power-src`` applies to a copy
in ``build/compact_lp/src``, and its testbench is the derivative's, run at
909 ps. It is built in ``build/compact_lp`` and signed off by
``signoff/lir_compact_lp.toml``. The locked limits are the derivative's
with a power of at most 72 mW on the workload.

The workload run of the testbench is a line-rate stream. Each of its 141
phases sends its keys again in every wanted slot, nine slots in ten, until
its APB operations are done, so its 202,917 edges of ``clk`` carry about
182,500 lookups. The released power of ``lir_compact`` (run cmp_r02) is
therefore already a line-rate figure. Its four groups are given in the
following table. They add up to the total, and leakage is a part of each.

=================  ========  ==========
Group              Power mW  Leakage mW
=================  ========  ==========
Macros                65.22       2.707
Clock network          7.07       0.043
Registers              6.62       0.002
Other logic            2.72       0.025
Total                 81.63       2.778
=================  ========  ==========

The macros' Liberty charges 1.345 pJ on each edge of a macro's clock
whatever ``ce_in`` says, so every macro draws 2.96 mW at 1.1 GHz, besides
0.13 mW of leakage, even on slots where it neither reads nor is written. The
share of edges on which each macro is enabled (its ``ce`` duty) and the
power of its other edges are given in the following table. The two halves
of a tree level share one ``ce``.

==============================  ================  =======  ========  ============
Macro                           Cell              ce duty  ce edges  Avoidable mW
==============================  ================  =======  ========  ============
``u_exact.u_way0`` to ``3``     fakeram_256x64    0.8898    180,549     4 x 0.327
``u_level0`` (hi, lo)           fakeram_256x128   0.3126     63,426     2 x 2.035
``u_level1`` (hi, lo)           fakeram_256x128   0.3047     61,832     2 x 2.059
``u_level2`` (hi, lo)           fakeram_256x128   0.0399      8,104     2 x 2.842
``u_level3`` (hi, lo)           fakeram_256x128   0.0000          0     2 x 2.959
``u_level4`` (hi, lo)           fakeram_256x128   0.2177     44,183     2 x 2.317
``u_level5`` (hi, lo)           fakeram_256x128   0.0409      8,298     2 x 2.839
``u_level6`` (hi, lo)           fakeram_256x128   0.0004         76     2 x 2.958
``u_level7`` (hi, lo)           fakeram_256x128   0.0000          0     2 x 2.959
``u_record.u_sram``             fakeram7_2048x39  0.3275     66,447         1.991
==============================  ================  =======  ========  ============

The avoidable macro energy is 45.24 mW of the macros' 65.22 mW. Levels 3
and 7 are never read on the workload, whose trees do not reach them. Level
0 reads on 31% of edges, because only a lookup with a valid root and a
non-null node reads it. The exact ways are read for nearly every lookup, so
gating them saves little.

The figures come from the sign-off's power run of ``lir_compact`` in run
cmp_r02, the workload on the final netlist at 909 ps with TT power and
extracted parasitics (run record r27). The groups are the sign-off's own,
and leakage is split among them by cell from its instance table. A macro's
enabled edges are counted from the same run's activity on its ``ce_in``
pin. Each ``ce`` is a register output that rises on the edge before its
access and stays high for one cycle per access, so its share of high time
equals its share of enabled edges. The avoidable energy is each macro's Liberty power times
its share of edges without ``ce``. The counts, the baseline and the own
goal were committed before the first change of RTL or flow.

The own goal is cmp_r02's power less 80% of the avoidable macro energy,
81.63 - 0.8 x 45.24 = 45.44 mW, held as at most 45.4 mW. A gate that
passes exactly the enabled edges removes all 45.24 mW, so the goal leaves
9.0 mW for the gates' own power and the layout's changes. The figures rest
on the SRAMs' typical Liberty, whose clock pin energy ignores ``ce_in``,
and are estimates. The saving in silicon depends on the SRAM's energy on a
deselected edge, which no model here gives.

14.2 Macro clock gates
----------------------

Each SRAM wrapper (``lir_sram_256x128``, ``lir_sram_256x64`` and
``lir_sram_2048x39``) clocks its macro through the project's clock gate
``lir_clock_gate`` (instance ``u_gate``). The gate's enable is the macro's
``ce``, and its test enable is ``scan_en``, as on every other gate of the
design. The layout gives the 21 gates the clock tree's gate cell, as it
does the design's other gates.

Every ``ce`` is a flop on the ungated ``clk``, cleared by ``rst_n`` and
raised on the edge before the access. The accesses that raise each
``ce`` are listed in the following table.

======================  ======================  ============================================
Macro                   ce register             Raised for
======================  ======================  ============================================
``u_level0``            ``u_root.node_ce_q``    a lookup whose port has a valid root with a
                                                non-null node, or a token that reads or
                                                writes a node of level 0
``u_level1`` to ``3``,  ``p_node_ce`` of the    a lookup that read a node at the level
``u_level5`` to ``7``   level above             above and whose child on its side of the
                                                split is non-null, or a token that reads or
                                                writes a node of the level
``u_level4``            ``u_level3.p_node_ce``  a lookup whose outer walk found a range
                                                with a non-null inner root, or a token that
                                                reads or writes a node of level 4
``u_exact.u_way0``      ``u_exact.h_ce``        a probe (a lookup after the reset sweep) in
to ``3``                                        every way, a sweep clear in every way, an
                                                exact write of the way, or an APB read of
                                                the way
``u_record.u_sram``     ``u_merge.record_ce``   a lookup with an exact, range or default
                                                result, a record write, or an APB read of
                                                a record
======================  ======================  ============================================

The gate's latch takes the enable while ``clk`` is low and holds it while
``clk`` is high. Because ``ce`` launches one edge ahead, the gating check
at the latch has a full cycle less the gate's setup, and the gate passes
exactly the edge of the access. The sign-off times this check as it does
those of the design's other gates.

In ``shift`` (``scan_en`` and ``test_mode`` at 1) ``scan_en`` opens every
gate, as it does the design's other gates, so the macros see every shift
edge as before. ``test_mode`` does not reach the gates.

On a gated edge the macro sees no clock. It neither reads nor writes, and
its memory and ``rd_out`` keep their values, so ``rdata`` holds the word
of the last enabled read. Before the change the macro saw every edge, and
its simulation model made ``rd_out`` unknown after an edge with ``ce_in``
low. Four-state simulation therefore no longer marks a read that the design
did not enable. Every consumer of ``rdata`` takes it only in the cycle
after an enabled read, qualified by a flag registered from the same access
on the edge of the read. The consumers were checked in the RTL and are
listed in the following table.

===================  ==========================================  ===========================================
Macro                Consumer of rdata                           Qualified by
===================  ==========================================  ===========================================
Tree level           Ln.R registers ``r_hit``, ``r_prio``,       clock gate enabled by ``a_node_read``
                     ``r_result``, ``r_go_left``, ``r_left``,    (lookup and ``node_ce``)
                     ``r_right``
Tree level           token read word into ``r_slot.ctx``         ``a_token_read`` (token and ``node_ce``,
                                                                 not ``node_we``)
Exact ways           ``r_hit`` through ``way_hit``, and          ``a_probe`` (a probe enables all four
                     ``r_subif``                                 ways)
Exact ways           ``r_word`` from way ``a_way``               ``a_read`` (the APB read of that way)
Record               record bits of ``out_desc``                 ``a_record_read`` (``record_ce``, not
                                                                 ``record_we``)
Record               ``rd_data``                                 ``a_token`` and ``a_record_read``
===================  ==========================================  ===========================================

Each wrapper asserts ``gate_opens``. At each falling edge of ``clk``, if
``ce`` was high at the falling edge before, the gated clock must still be
high, which means that the gate passed the rising edge between them. The
twelve runs of the testbench pass at 909 ps with the assertions on (``make
power-bench``). ``make power-gate-fails`` runs the workload on a copy whose
256x128 wrappers enable their gates one cycle late, and the run stops on
``gate_opens``. A mutant that only holds a gate open changes no port, so it
is listed as a survivor with that reason if it survives.

The sign-off's equivalence takes the patched RTL, gates included, as its
reference. The function at the ports is that of ``lir_compact``, which the
locked testbench checks against the model.

14.3 Other levers
-----------------

The gates remove the macro energy of disabled edges. Other levers were
each tried alone on copies of the gated layout, measured by the sign-off's
power on the workload, and taken only for the saving measured (run record
r30). The leakage of the standard cells is 0.070 mW in all (run cmp_r02),
so a swap of SLVT cells with slack to spare can save little. The levers
are listed in the following table.

====================================  ===================  ==========  ==========================
Lever                                 Group, cmp_r02       Saving mW   Taken
====================================  ===================  ==========  ==========================
Registers clocked on empty slots      registers, 6.62 mW   0.055 at    no, bounded from the
                                                           most        activity, not tried
SLVT cells with slack to spare        leakage, 0.070 mW    0.032       no
Clock tree leaf buffers sized down    clock, 7.07 mW       1.141       no, open (see below)
====================================  ===================  ==========  ==========================

The slot registers already stand behind the synthesized register gates
and clock on 0.906 of edges against 0.900 valid slots, so gating the
remaining full-rate pipeline flops on one slot in ten is bounded at
0.055 mW. The SLVT swap moved 1,216 cells to RVT or LVT at 60 ps of setup
to spare and saved 0.032 mW. Sizing the 368 largest leaf buffers of the
clock tree to the smallest that keeps their pins within 70 ps of slew at
SS saved 1.14 mW, with insertion 332.9 ps, skew 69.7 ps and hold at FF
+11.0 ps. It runs after the routed ECO and needs a new closure of the
layout, so it was not taken in release 1.5 and stays open.

14.4 Power for IR drop with gated macros
----------------------------------------

Section 8.3 judges the drop at the macros' Liberty power, which is drawn on
every edge and exceeds the specification's 2.5 mW per ``fakeram_256x128``,
1.5 mW per ``fakeram_256x64`` and 2.0 mW for the ``fakeram7_2048x39``.
Those figures assume a read every cycle. Once gated, a macro draws 2.96 mW
times its share of enabled edges. On the workload the tree levels and the
record macro fall below the specification's figures (level 0, at 31% of
edges, draws about 0.93 mW), while the exact ways, enabled on 89% of edges,
still draw about 2.63 mW. The drop on the workload is therefore judged at
less macro current than the specification states.

The 3% limit per rail is judged at peak instead. In the peak stream every
lookup walks all eight levels at nine slots in ten, so every macro reads
on about nine edges in ten and draws about 2.66 mW, above each of the
specification's figures. No run of the testbench had such a stream, so
the power change's model patch (``eco/power/model.patch``) lets the case
generator end ``workload_option`` with full trees on port 0 and 9,000
lookups that read every level, and the peak stream is that phase. The
workload's cases are unchanged, so the line-rate figure keeps its
baseline. The peak configuration
(``signoff/lir_compact_lp_peak.toml``) has the design and files of
``lir_compact_lp`` with the derivative's limits, which hold no power goal,
and its ``[power]`` table names that run and a window of whole ten-cycle
frames inside the phase. Its power and drop checks judge the limit. The
drop on the workload comes from the sign-off of ``lir_compact_lp`` and is
reported beside it, as in the following table (runs peak_r02 and lp_r02,
run record r28). The figures rest on typical-only macro models and are
estimates.

=======  ==============  ==============  ========
Rail     Drop at peak    Drop, workload  Limit
=======  ==============  ==============  ========
VDD      1.24%           0.96%           3%
VSS      1.11%           0.86%           3%
=======  ==============  ==============  ========

14.5 Layout
-----------

The outline, the pins and their order, the channel plan, the power grid,
the spare groups and the bands are those of ``lir_compact`` (section 13),
laid out again from the power change's own scan netlist within the
derivative's locked limits. The configuration's frozen table holds the
outline, the pins and the pin order against the final DEF of
``lir_compact`` (pin order alone up to release 1.6). Each gate is placed at its
macro's clock pin on the macro clock branch. Insertion delay and skew are
held over every leaf of ``clk``, the gated macro pins included. Each gate
is locked on the free site nearest its macro's clock pin, about 2.9 um
away, before global placement, and the macro's branch buffer stands beside
it and drives it. The core is set to the derivative's and not derived
again, because the new netlist would give a core 0.054 um wider. The 30 ps
macro clock lead is kept. The paths into the macros keep +297 ps of setup
at SS and those out of them +164 ps, and hold at FF into the macros'
write data (+37.8 ps) is what the lead protects. The items that the new
netlist sets are given in the following table.

=====================================  ==============  ================
Item                                   lir_compact     lir_compact_lp
=====================================  ==============  ================
Standard cells of the scan netlist     3,445.6 um2     3,451.7 um2
Starting utilization                   59.9%           59.9%
Macro clock lead                       30 ps           30 ps, kept
=====================================  ==============  ================

14.6 Targets
------------

The targets of the power change against its figures (runs lp_r03 and peak_r02, run records r28 and r29) are listed
in the following table. Those other than power, drop and cell area are
the derivative's (section 13.9).

==============================  ==================================  ===================
Item                            Target                              Figure
==============================  ==================================  ===================
Power at line rate              at most 72 mW                       34.46 mW
Power at line rate (own goal)   at most 45.4 mW                     34.46 mW
Static IR drop at peak          at most 3% per rail                 1.24%, 1.11%
Static IR drop on workload      at most 3% per rail, reported       0.96%, 0.86%
Cell area (own goal)            at most 4,428 um2                   4,343.7 um2
Setup and hold                  met in ``func`` and ``shift``       +157.5 ps, +13.7 ps
Latency                         at most 30 cycles                   29
Throughput                      at least 990 M lookups/s            990.1
Clock insertion delay           at most 350 ps, every leaf of clk   323.9 ps
Clock skew                      at most 80 ps, every leaf of clk    60.8 ps
SLVT share                      at most 32% of cells                10.3%
Size                            at most 34,600 synthesized cells    17,347
Die area                        at most 55,850 um2, ratio 1.32 to   55,630 um2, 1.3246
                                1.335
Ports                           die, pins and order of lir_compact  unchanged (frozen check)
==============================  ==================================  ===================

======================================================
15 Node-wide derivative lir_compact_wide (release 1.6)
======================================================

15.1 Derivative
---------------

``lir_compact_wide`` is the power change of section 14 with the two
``fakeram_256x128`` macros of each tree level replaced by one
``fakeram7_256x256``, laid out anew in the compact slot with the same
pins. The router's next chip takes its memories from a compiler that offers
this 256-word by 256-bit macro, so one macro holds a whole node and the
block has 13 macros in place of 21. It changes no function. Its RTL is that
of ``lir_compact_lp`` with the patch ``eco/wide/rtl.patch``, which ``make
wide-src`` applies to a copy in ``build/compact_wide/src``, and its
testbench is the derivative's, run at 909 ps. It is built in
``build/compact_wide`` by ``make compact-wide`` and signed off by
``signoff/lir_compact_wide.toml``. The locked limits are the derivative's
with a power of at most 35 mW on the workload. The peak configuration
``signoff/lir_compact_wide_peak.toml`` judges the drop (section 15.9).

The macros of the derivative are listed in the following table.

===========  ======================  =====  =============  ==========
Table        Macro                   Count  Size (um)      Area (um2)
===========  ======================  =====  =============  ==========
Tree nodes   ``fakeram7_256x256``    8      33.25 x 84.0   22,344
Exact table  ``fakeram_256x64``      4      16.72 x 42.0   2,809
Records      ``fakeram7_2048x39``    1      20.33 x 166.6  3,387
Total                                13                    28,540
===========  ======================  =====  =============  ==========

The macros cover 28,540 um2, against 28,668 um2 in the other databases
(section 7.1).

Each tree level's wrapper is ``lir_sram_256x256`` (instance ``u_sram``).
Its word holds node bits 255:0 in the order of section 4.2, so a node write
is one whole 256-bit word, and an APB read of a node level returns the 64
bits of the word that WORD selects, as before. The wrapper clocks its macro
through ``lir_clock_gate`` with the level's ``ce`` as the enable and
``scan_en`` as the test enable, as the wrappers of section 14.2 do. A
level's ``ce`` is the one that drove both of its halves before.

Two assertions check each gate, and every gated wrapper of both derivatives
carries them. ``gate_opens`` is that of section 14.2. ``gate_closes`` checks
the other half. At each falling edge of ``clk``, if ``ce`` and the test
enable were both low at the falling edge before, the gated clock must be
low, which means that the gate passed no rising edge between them. A gate
held open changes no port, and before this assertion no test caught one.

The kit's simulation model of ``fakeram7_256x256`` ORs the written data into
the old word, so a node reused with a new split point would read back
wrong. The simulations and the sign-off use the project's model in
``tb/models``, written to the rules of the three models beside it. A write
replaces the whole word and the read returns the old word. A disabled or
unknown enable makes ``rd_out`` unknown, and an unknown write enable or
address spoils the array.

The tests of the change are listed in the following table.

===============================  ============================================
Target                           Run
===============================  ============================================
``make wide-bench``              the twelve runs of the testbench on the
                                 patched RTL, with both assertions on
``make wide-model-fails``        the workload with the kit's OR-write
                                 behaviour in the node macro's model, which
                                 must fail
``make wide-gate-fails``         the workload with the node wrapper's gate
                                 enabled one cycle late, which must stop on
                                 ``gate_opens``
``make wide-gate-open-fails``    the workload with the node wrapper's gate
                                 held open, which must stop on
                                 ``gate_closes``
``make power-gate-open-fails``   the same on the power change's wrappers
===============================  ============================================

The twelve runs pass at 909 ps with READY at edge 2,564, and each bad input
stops its run. The patched RTL is the reference of the sign-off's equivalence, and the
sign-off runs the testbench on the synthesized and the final netlist.

15.2 Outline and pins
---------------------

The die, the core, the margin and the pins are those of ``lir_compact_lp``.
The die is 271.458 by 204.930 um (55,630 um2, width to height 1.3246) and
the core 267.138 by 200.610 um. The core is set to the derivative's and not
derived again. With 3,455.0 um2 of standard cells in the scan netlist
(scan flops at twin area) and 28,540 um2 of macros, it starts at
59.7% utilization. Chip integration sees the same slot and
ports with a different memory list.

The pin placement of section 13.5 runs on the same die, so each pin stands
where it stands in ``lir_compact_lp``. The configuration's frozen table
holds the outline, the pins and the pin order against the final DEF of
``lir_compact_lp`` (pin order alone up to release 1.6). That DEF's
components name the 256x128 half macros, whose views this design does not
load, so the sign-off reads a copy without them, which
``flow/def_without_macros.py`` writes (``make wide-frozen-start``). The
copy keeps the outline, pins, cells and nets of that layout.

15.3 Columns
------------

Six columns stand in data-flow order from west to east, each about 168 um
tall, as listed in the following table. The walk runs down C1 and up C2 in
channel A, then down C3 and up C4 in channel B.

======  =========================  =========  ===========  =======
Column  Macros, north over south   Pins face  Orientation  Channel
======  =========================  =========  ===========  =======
C1      level 0 over level 1       east       MY           A
C2      level 3 over level 2       west       MX           A
C3      level 4 over level 5       east       MY           B
C4      level 7 over level 6       west       MX           B
C5      exact ways 0 to 3          east       MY           E
C6      records                    west       R0           E
======  =========================  =========  ===========  =======

A node macro has 523 signal pins on one edge, at a pitch of 0.144 um on
M4, in the groups of the following table. The distances are counted along
the edge from the macro's origin in R0.

=============================================  =====  ==============
Pins                                           Count  Distance (um)
=============================================  =====  ==============
``rd_out``                                     256    0.05 to 36.8
``wd_in``                                      256    39.7 to 76.5
``addr_in``, ``we_in``, ``ce_in``, ``clk``     11     79.4 to 83.7
=============================================  =====  ==============

A level's read data thus lie at its origin's end and its address at the far
end. In a column that the walk descends, the upper level's read data lie
beside the lower level's address pins. In a climbing column in R0, level
2's read data would stand 127 to 165 um from level 3's address pins.
Columns C2 and C4 are therefore mirrored about the x axis, which turns the
pins end for end while they still face west. In every column a level's read
data then end where the next level's address pins begin, and the hop spans
at most about 42 um. The floorplan check holds each column to the
orientation of the table, and its bad input for the derivative turns level
2's macro to R0 (``wide_orient`` in ``make GRADE=compact_wide
check-floorplan-fails``).

Every macro origin lies on the 0.048 um M4 track grid (section 7.2), which
puts an unflipped macro's pins on tracks. Mirrored about the x axis, a node
macro's pins fall half a track (0.024 um) off, so the origins of C2 and C4
stand half a track off the grid. They are moved up by the half track rather
than down. In the first arrangement of the floor trial they moved down, and
C4's gap between levels 7 and 6 (99.384 to 99.672 um) then overlapped the
exact column's gap between ways 1 and 2 (99.120 to 99.408 um) by 0.024 um.
The two gaps met through a sliver that no wire can use, and the router left
a corner spacing and a metal spacing fault on M4 there. Moved up, C4's gap
runs from 99.432 to 99.720 um and ends on the exact column's macro, as the
gaps do in ``lir_compact``, and the trial routed without a violation (run
record r32).

15.4 Strips
-----------

The columns take 170.05 um of the core's 267.138 um and leave 97.088 um to
four strips. The flow's channel plan shares that width by the cell area of
each strip's units in the scan netlist, with channel E's area enlarged by a
quarter for spare area, and keeps no strip under the least width of 16.038
um (section 13.3). It cuts the strips to whole sites, and channel E takes
what is left. The widths are given in the following table, with the plan's
estimates.

==========  ==========  =========  =========  ===========================
Strip       Width (um)  Rows (um)  Plan (um)  Units
==========  ==========  =========  =========  ===========================
west        16.038      13.878     16.0       ``u_ingress``, ``u_root``
A           27.648      23.328     29.2       levels 0 to 3
B           27.810      23.490     29.2       levels 4 to 7
E           25.592      21.272     22.7       ``u_exact``, ``u_merge``,
                                              ``u_record``
south band  12.690      11.610                clock trunk
north band  19.056      17.976                ``u_control``
==========  ==========  =========  =========  ===========================

The plan's estimates shared the width by flop counts. By cell area, the
units of channel E weigh more against the tree levels than their flops do,
so channel E gets 2.9 um more than estimated and channels A and B 1.4 to
1.6 um less. Channels A and B hold four levels in about twice the rows of a
``lir_compact`` channel (11.718 um), so each level has about as many rows
as there. Each faces the 2,092 signal pins of four node macros, against
1,068 in a ``lir_compact`` channel, at one pin per three M4 tracks.

The strips were set from a trial at placement and global route before the
layout (run record r32). Global route had no overflow, every node macro pin
was reached, and the routed layout covers 62.2% of the core with the
macros, under the ceiling of 63% (section 13.3). The congestion map of the
open tool's global route gives the figures of the following table, in
gcells of 0.57 um.

==========  =====  =====
Strip       Worst  Mean
==========  =====  =====
west        68.6%  12.1%
A           97.2%  31.7%
B           86.1%  39.9%
E           80.6%  24.1%
north band  82.9%  14.2%
south band  54.1%  9.5%
==========  =====  =====

Channel A is the busiest strip in its worst gcell. The north band over each
strip is given with the write bus's drops in section 15.7.

15.5 Power grid
---------------

The grid is that of section 13.4 but for the core M5 straps. Channels A and
B repeat every two node columns and one channel, 66.5 + 27.648 = 94.148 um
on the channel plan, and the straps stand at an eleventh of that, 8.559 um,
so that both channels see the same straps. Strap k stands at 2.16 um plus
the offset plus k pitches. Every strip's rows reach at least two strap
pairs at any offset from 0.06 to 4.95 um, and the offset is 2.5 um, the
middle of that range. The rows and the pairs they reach are given in the
following table.

======  =====================  =====================
Strip   Rows (um, die)         Strap pairs at 2.5 um
======  =====================  =====================
west    2.160 to 16.038        2
A       53.608 to 76.936       3
B       147.756 to 171.246     3
E       225.536 to 246.808     3
======  =====================  =====================

No point of a rail in the strips is then more than 4.3 um from a strap. The
other layers and the dense M5 straps over each macro are those of section
7.4. The static drop is given in section 15.9.

15.6 Clock and hold
-------------------

The trunk runs east along the south band from ``clk`` at the southwest
corner and sends a tap up each of the four strips, as in the compact
derivative (section 13.7). Insertion delay at most 350 ps and skew at most
80 ps are held over every leaf of ``clk``, the 13 gated macro clock pins
among them. Each macro gate is locked on the free site nearest its macro's
clock pin before global placement, and the macro's branch buffer stands
beside it and drives it, as in section 14.5. The hold repair is that of
section 13.7.

The 30 ps macro clock lead of section 13.7 is kept. The paths into the
node macros, the write bus above all, are the derivative's tightest setup
paths at global route, while the read data out of the macros keep 290 ps
or more on every level-to-level hop (section 15.7). A larger lead would
take setup from the write bus, and a smaller one would give it setup that
the sign-off does not need and cost hold buffers in front of the macro
inputs, where the cell area stands 16 um2 under its goal.

The clock tree's leaf buffers are sized down to their load in a stage after
the routed ECO (``15_leaves``, ``flow/leaves.tcl``). This is the lever that
section 14.3 measured on ``lir_compact_lp`` and left open (1.14 mW, at
2.7 ps of hold at FF and 8.9 ps of skew, run record r30). Each BUFx12f
buffer that drives register clock pins takes the smallest of BUFx4f, BUFx6f
and BUFx8 that keeps its clock pins within 70 ps of slew at SS, which is
about 52 ps at TT, under the 60 ps that the sign-off allows. Clock gates
and the macro branches keep their cells. The nets on both sides of each
resized leaf are routed again, the fill goes back, and the final views come
from this stage, so the sign-off judges the layout with the smaller leaves.
On the derivative all 429 BUFx12f leaves took a smaller cell (424
BUFx4f, 4 BUFx6f and 1 BUFx8), 639 nets were routed again, and the worst
leaf clock pin slew is 69.3 ps at SS. The stage took 62.4 um2 of cells and
1.58 mW off the layout without it, which had missed the cell area goal at
4,474.2 um2 with 31.29 mW (run wide_r01), and every sign-off check passed
with it (run wide_r02), so it was taken.

Clock insertion at SS is 323.8 ps at most over the
6,662 register and macro clock pins of ``clk``, and skew
44.6 ps (the worst of SS, TT and FF). Hold at FF keeps +8.4 ps
at sign-off.

15.7 Paths
----------

The long hops of the arrangement cross one or two columns. Their worst
setup slack at SS in the floor trial is given in the following table, with
ideal clocks at placement and the built tree after the repair at global
route (trial wide_t1, run record r32).

============================  ========================  ===========  =================
Hop                           Crosses                   Placed (ps)  Global route (ps)
============================  ========================  ===========  =================
ROOT to level 0               C1, about 38 um           +217.8       +204.0
Level 3 to level 4            C2 and C3, about 71 um    +143.2       +67.4
                              on M5 to M7
Level 6 to the exact stage    C4 and C5, about 54 um    +162.8       +42.8
Level 7 to MERGE              C4 and C5, about 54 um    +122.7       +27.4
Level 1 to level 2            channel A, the least of   +421.0       +290.4
                              the level-to-level hops
============================  ========================  ===========  =================

The write bus leaves the control unit in the north band and drops into
channels A, B and E, and ROOT's commit data (nine bits) drop into the west
strip. Their slacks in the same trial and the congestion of the north band
over each drop are given in the following table.

===============  =====  ===========  =================  =================
Drop             Strip  Placed (ps)  Global route (ps)  North band, worst
===============  =====  ===========  =================  =================
ROOT, nine bits  west   +120.3       +26.4              32.4%
Levels 0 to 3    A      +138.5       +44.4              52.8%
Levels 4 to 7    B      +165.4       +117.3             77.1%
Exact stage      E      +173.3       +53.2              45.7%
===============  =====  ===========  =================  =================

At global route the worst setup paths were the write data into the south
node macros of channel A (-4.4 ps at SS after the repair), where one small
buffer drove the long drop down the channel. The routed ECO stage mended
them, and the trial routed with +37.8 ps of setup at SS and +1.5 ps of hold
at FF in the router's view. The worst paths at sign-off are listed in the
following table.

=========================  ==========  ==================================================
Check                      Slack       Path
=========================  ==========  ==================================================
Setup, ``func``, SS        +103.9 ps   ``in_desc[89]`` to ``u_ingress.key[23]``
Hold, ``func``, FF         +8.4 ps     ``u_level6.a_slot[97]`` to ``u_level6.r_slot[97]``
=========================  ==========  ==================================================

15.8 Constraints
----------------

The SRAM macros have a typical view only, so their cells carry a derate of
10% where the standard cells carry 5% (section 8.1). The constraints shared
by the released databases name the three macro types that those load, the
256x128 half macros among them. In the derivative that name would match
nothing, and the flow stops on a constraint that matches nothing. With the
half macro's view loaded only to match it, the node macros would get 5%,
and every level's read path would be 11 ps optimistic. The node macro's
name in the shared file would match nothing in the seven released
databases.

The derivative's constraints of both modes are therefore files of their
own. Their common file names ``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeram7_2048x39`` for the 10% derate, and the rest is the compact
derivative's (periods, uncertainty, port budgets, modes, resets and
crossings). The other builds do not read these files, and the released
constraints stay as released.

15.9 Power and drop
-------------------

The locked limits hold the power on the workload to at most 35 mW, the
slot's power as released in 1.5 (34.46 mW). The workload and its
measurement are those of section 14.1, and the figure is the Liberty's
alone.

The SRAM Liberty gives every macro 1.345 pJ on each rising and each falling
edge of its clock and 128.9 uW of leakage, whatever its width. In the model
a node macro thus costs what one 256x128 half cost, and each level loses
one half's clock energy on its enabled edges and one half's leakage. From
the enabled edges of section 14.1 that is about 2.71 mW of clock energy and
1.03 mW of leakage, so about 30.7 mW is expected on the workload before the
leaf sizing of section 15.6. The layout without that stage drew 31.29 mW
(run wide_r01). This saving is the model's only. A 256-bit
array spends more energy on a read than a 128-bit one, which the flat
Liberty does not show, and no model here gives the difference. The power
on the workload is 29.72 mW (run wide_r03), in the groups of the
following table.

=================  ==========  ==========
Group              Power mW    Leakage mW
=================  ==========  ==========
Macros             15.98       1.676
Clock network      4.78        0.024
Registers          6.53        0.002
Other logic        2.42        0.014
Total              29.72       1.716
=================  ==========  ==========

Section 8.3 judges the drop at the specification's SRAM power or above, and
section 14.4 judges it at peak for gated macros. For node macros it is
restated here. The specification gives 2.5 mW per ``fakeram_256x128``
reading every cycle. A node macro reads the bits of two, so it is taken at
5.0 mW, and the exact ways and the record macro keep 1.5 and 2.0 mW. In the
peak window every macro is enabled on 8,100 of its 9,000 edges, so a node
macro's Liberty power there is 8,100 x 2 x 1.345 pJ / 8,181 ns + 0.1289 mW
= 2.792 mW.

The peak configuration adds ``power.macro_mw`` of 2.21 mW to each node
macro, which makes 5.002 mW. Signal pin energy is left out of the sum,
which errs high. The exact ways and the record macro draw the same 2.79 mW
at peak, above 1.5 and 2.0 mW, and get nothing added. The main
configuration adds nothing.

The peak window was derived again from a trace of the 13 macros' ``ce`` and
gated clocks at every edge of the testbench on this derivative's RTL. Edge
1 of ``clk`` comes at 456 ps and one follows every 909 ps. The trace gives
the figures of the following table, the same as those of the power change
edge for edge (section 14.4).

=========================================  ===================================
Item                                       Value
=========================================  ===================================
First key of the peak phase                edge 161,833
Last key of the peak phase                 edge 171,841
Every ``ce`` high on nine edges in ten     edges 161,805 to 171,844
Window, 900 whole frames                   edges 162,334 to 171,333
Window times                               147,561 to 155,742 ns
Enabled edges of each macro in the window  8,100 of 9,000
=========================================  ===================================

``make wide-peak-window`` makes the trace with a monitor bound into the
testbench and judges the configuration's window on it, and it fails on a
window moved by half a frame (``make wide-peak-window-fails``). The window
holds only for the present cases of ``workload_option``, and a change to an
earlier phase moves it. The limit is 3% per rail at peak, and
the drop on the workload is reported beside it, as in the following table
(runs wide_peak_r01 and wide_r03). The peak configuration's power in the
window is 70.16 mW. The figures rest on typical-only macro models and are
estimates.

=======  =======================  ==========================  ======
Rail     Drop at peak             Drop, workload              Limit
=======  =======================  ==========================  ======
VDD      1.10%                    1.01%                       3%
VSS      1.23%                    1.15%                       3%
=======  =======================  ==========================  ======

15.10 Targets
-------------

The targets of the derivative against its figures (runs wide_r03 and
wide_peak_r01, run record r33) are listed in the following table. Those
other than power, drop and cell area are the compact derivative's (section
13.9).

==============================  ==================================  ===================
Item                            Target                              Figure
==============================  ==================================  ===================
Power at line rate              at most 35 mW                       29.72 mW
Static IR drop at peak          at most 3% per rail, node macros    1.10%,
                                at 5.0 mW                           1.23%
Static IR drop on workload      at most 3% per rail, reported       1.01%,
                                                                    1.15%
Cell area (own goal)            at most 4,428 um2                   4,411.8 um2
Setup and hold                  met in ``func`` and ``shift``       +103.9 ps,
                                                                    +8.4 ps
Latency                         at most 30 cycles                   29 cycles
Throughput                      at least 990 M lookups/s            990.1 M/s
Clock insertion delay           at most 350 ps, every leaf of clk   323.8 ps
Clock skew                      at most 80 ps, every leaf of clk    44.6 ps
SLVT share                      at most 32% of cells                6.8%
Size                            at most 34,600 synthesized cells    17,394
Die area                        at most 55,850 um2, ratio 1.32 to   55,630 um2, 1.3246
                                1.335
Ports                           die, pins and order of              held (frozen check)
                                lir_compact_lp
==============================  ==================================  ===================

16 Speed grade lir_compact_wide_fast (release 1.7)
==================================================

16.1 Grade
----------

``lir_compact_wide_fast`` takes the node-wide derivative of section 15 to
1.3 GHz (769 ps) in the same compact slot with the same pins, as section 10
took the 1.1 GHz block to 1.3 GHz in its slot. The router's next chip,
which takes its memories from the compiler with the 256x256 macro, runs its
ingress pipelines at that rate. The grade is a new implementation:
synthesis, scan, floorplan, grid, placement, clock tree, routing, fill and
GDS. It changes no function. Its RTL is the node-wide derivative's, the
copy that ``make wide-src`` writes in ``build/compact_wide/src``, and its
testbench is the same, run at 769 ps. It is built in
``build/compact_wide_fast`` by ``make compact-wide-fast`` and signed off by
``signoff/lir_compact_wide_fast.toml``, whose locked limits are those of
the 1.3 GHz grade of section 10 in the compact slot, with a power of at
most 41.4 mW on the workload. The peak configuration
``signoff/lir_compact_wide_fast_peak.toml`` judges the drop (section 16.7).

The period, port budgets and lookup rate are those of section 10:

============================  ===========================  ===========================
Item                          ``lir_compact_wide``         ``lir_compact_wide_fast``
============================  ===========================  ===========================
``clk`` period, ``func``      909 ps                       769 ps
``in_*``, ``out_*``           410, 365 ps                  347, 309 ps (same shares)
Lookup rate                   at least 990 M/s             at least 1,170 M/s
Latency                       29 cycles                    29 cycles
Power on the workload         at most 35 mW                at most 41.4 mW
Node macro power at peak      5.0 mW                       5.91 mW
Cell area (own goal)          at most 4,428 um2            at most 4,584 um2
============================  ===========================  ===========================

The latency stays 29 cycles. The interface gives ``out_valid`` as
``in_valid`` delayed by 29 cycles, and the locked testbench checks every
result at exactly that cycle, so no register may stand on the serial path
from IN through ROOT, the eight levels, MERGE and the record read to OUT;
ahead of ROOT a register would also move READY off its edge. The power bar
is the slot's 35 mW at 990 M lookups/s at the same energy per lookup at
1,170 M lookups/s (35 x 1,170 / 990 = 41.36 mW). The cell area goal is
``lir_compact_wide``'s 4,411.8 um2 plus the 3.9% that ``lir_fast`` grew over
``lir_eco`` (4,583.9 um2), written into the configuration before the first
sign-off run.

The locked testbench passes its twelve runs on the RTL at 769 ps (``make
wide-fast-bench``), with 29 cycles of latency, 1,170.35 M lookups/s and
READY at edge 2,564 on the sweep's stream of one idle slot in ten; the
sign-off runs it on the synthesized and final netlists.

16.2 Outline and pins
---------------------

The die, the core, the margin, the pins, their positions and their order
are those of ``lir_compact_wide`` (271.458 by 204.930 um, core 267.138 by
200.610 um). The configuration's frozen table holds the outline, the pins
and the pin order against ``lir_compact_wide``'s final DEF, which names the
same macros, so the grade takes that slot without any change in the parent.

16.3 Budget at 769 ps
---------------------

The plan's budget scaled the closed layout of ``lir_compact_wide`` to 769
ps: at 140 ps less per cycle, level 7 to MERGE (+27.4 ps at 909 ps), ingress
to ROOT (+56.4), level 3 to level 4 (+67.4), level 6 to the exact stage
(+42.8) and the write bus into ROOT and the macros (+26.4 to +117.3) would
miss by 23 to 114 ps, and the R-stage compares keep about -36 ps. A floor
trial at 769 ps at placement and global route, with the columns and strips
of section 15, replaced that scaling before the layout (run record r35).
Synthesis and repair at 769 ps size and buffer the paths for the shorter
period, so the layout at 769 ps is not the 909 ps layout with less time.

The trial's worst setup slack at SS of each hop is given in the following
table, with ideal clocks at placement and with the built tree after the
repair at global route, for the derivative's macro clock lead of 30 ps
(trial wf_t0) and for a lead of 0 ps (trial wf_t1).

============================  ===========  ===========  ===========
Hop                           Placed (ps)  wf_t0 (ps)   wf_t1 (ps)
============================  ===========  ===========  ===========
Ingress to ROOT               +146.5       +27.0        +49.4
ROOT to level 0               +116.5       -6.8         +63.7
Level 3 to level 4            +166.1       -0.8         +43.3
Other level-to-level hops     +246.3       +146.2       +134.8
Level 6 to the exact stage    +115.7       +19.9        +22.9
Level 7 to MERGE              +39.9        +48.4        +26.5
Exact stage to MERGE          +379.5       +304.1       +277.8
MERGE to record               +283.3       +205.1       +169.2
Write bus to ROOT             +106.0       +24.4        +39.3
Write bus to a node macro     +88.0        -23.8        +10.4
Write bus to the exact ways   +122.2       +4.1         +10.3
R-stage compares (worst)      +30.7        +27.1        +40.4
``in_*`` to registers         +131.0       +38.4        +23.4
Registers to ``out_*``        +89.5        +114.1       +116.6
Macro clock gate enables      +227.1       +147.8       +145.6
============================  ===========  ===========  ===========

16.4 Fixes
----------

With the derivative's settings every miss at global route was a path into
a macro: the write bus from the control unit's staging flops in the north
band into the south node macro of each column (level 2 -23.8 ps, level 6
-13.0, level 1 -7.2, level 5 -1.3), the clear of the exact ways (-6.0 to
-19.7), ROOT's address into level 0 (-6.8) and level 3's address into
level 4 (-0.8). Every path out of a macro kept +60.5 ps or more. The cause
was the macro clock lead: the flow balanced each macro's clock pin 30 ps
ahead of its channel's registers (section 13.7), which takes 30 ps from
every path into a macro and gives it to the paths out. The fix is the
first of the plan's levers, placement and wiring of the hop: the lead is
derived again from the paths into and out of the macros at 769 ps and set
to 0 ps, so that the macro clock pins are balanced with their channel's
registers (section 16.5). With it every hop, every R-stage compare and both
port paths met at global route, and the worst paths into and out of the
macros kept +10.3 and +73.1 ps.

No floorplan change and no logic moved across a stage boundary were
needed, so no stage was added and the RTL is the node-wide derivative's.
No timing exception was added: the write bus meets its single cycle, so it
takes no multicycle path and needs no proof of its data's stability.

16.5 Clock and hold
-------------------

The trunk, the taps, the macro gates and the hold repair are those of
section 15.6. The macro clock lead is 0 ps (section 16.4): each macro's
branch is padded so that its clock pin meets the middle of its tap's
register arrivals at SS, at the routed estimates of global route.

The leaf buffer stage of section 15.6 is kept, as every check passes with
it. All 479 BUFx12f leaves took a smaller cell (474 BUFx4f and 5 BUFx6f),
689 nets were routed again, and the worst leaf clock pin slew is 69.6 ps at
SS. In the router's aimed view, which keeps a margin for switching
neighbours, the stage took the setup slack at SS from +22.7 to -7.1 ps on
the write bus into level 0, as the smaller leaves of the control unit's
staging flops launch later; the sign-off's view of the same layout keeps
+107.9 ps. Without the stage the layout's cells cover 4,622.7 um2 in the
utilization check, above the goal of 4,584 um2, against 4,553.1 um2 with
it (build cwf_nl, the same settings without the stage).

Clock insertion at SS is 307.9 ps at most over the 6,662 register and macro
clock pins of ``clk``, and skew 41.2 ps (the worst of SS, TT and FF). Hold
at FF keeps +4.35 ps at sign-off.

16.6 Constraints
----------------

The grade's constraints of both modes are files of their own:
``constraints/lir_compact_wide_fast_func.sdc`` sets the 769 ps period and
the 347 and 309 ps port budgets, and
``constraints/lir_compact_wide_fast_shift.sdc`` bounds the crossings
between ``clk`` and ``apb_clk`` by the same 769 ps in shift mode. Both
source the node-wide derivative's common file, which names the derivative's
macro types for the 10% derate (section 15.8). No exception was added to
those of section 15.8.

16.7 Power and drop
-------------------

The locked limits hold the power on the workload to at most 41.4 mW. The
workload and its measurement are those of section 14.1, run at 769 ps with
no window and no added macro power. The power on the workload is 35.24 mW
(run wf_r01), in the groups of the following table beside those of
``lir_compact_wide`` (run wide_r03).

=================  ===========================  ===========================
Group              ``lir_compact_wide``, mW     ``lir_compact_wide_fast``, mW
=================  ===========================  ===========================
Macros             15.98                        18.61
Clock network      4.78                         5.91
Registers          6.53                         7.75
Other logic        2.42                         2.97
Total              29.72                        35.24
Leakage, part      1.72                         1.76
=================  ===========================  ===========================

The dynamic groups scale with the clock: the total is 1.186 times the
derivative's, and the plan expected about 35.5 mW.

The specification gives 2.5 mW per ``fakeram_256x128`` reading every cycle
at 1.1 GHz, so at 1.3 GHz a half draws 2.5 x 909 / 769 = 2.955 mW and a
node macro, which reads the bits of two, is taken at 5.91 mW. The exact
ways and the record macro scale to 1.77 and 2.36 mW. In the peak window
every macro is enabled on 8,100 of its 9,000 edges, so a node macro's
Liberty power there is 8,100 x 2 x 1.345 pJ / 6,921 ns + 0.1289 mW =
3.277 mW, and the peak configuration adds ``power.macro_mw`` of 2.64 mW to
each node macro, which makes 5.917 mW. The exact ways and the record macro
draw 3.28 mW at peak and get nothing added.

The peak window was derived again on this RTL at 769 ps from a trace of
the 13 macros' ``ce`` and gated clocks at every edge of the testbench
(``make wide-fast-peak-window``). Edge 1 of ``clk`` comes at 386 ps and one
follows every 769 ps. The APB operations of the earlier phases take more
core edges at 769 ps than at 909 ps, so the peak phase starts later:

=========================================  ===================================
Item                                       Value
=========================================  ===================================
First key of the peak phase                edge 189,747
Last key of the peak phase                 edge 199,745
Every ``ce`` high on nine edges in ten     edges 189,709 to 199,748
Window, 900 whole frames                   edges 190,248 to 199,247
Window times                               146,300 to 153,221 ns
Enabled edges of each macro in the window  8,100 of 9,000
=========================================  ===================================

``make wide-fast-peak-window-fails`` sees the check fail on the window with
its start moved by half a frame. The limit is 3% per rail at peak, and the
drop on the workload is reported beside it (runs wf_peak_r01 and wf_r01).
The peak configuration's power in the window is 83.38 mW. The figures rest
on typical-only macro models and are estimates.

=======  =======================  ==========================  ======
Rail     Drop at peak             Drop, workload              Limit
=======  =======================  ==========================  ======
VDD      1.47%                    1.22%                   3%
VSS      1.50%                    1.22%                   3%
=======  =======================  ==========================  ======

16.8 Targets
------------

The targets of the grade against its figures (runs wf_r01 and
wf_peak_r01, run record r36) are listed in the following table.

==============================  ==================================  ===================
Item                            Target                              Figure
==============================  ==================================  ===================
Power at line rate              at most 41.4 mW                     35.24 mW
Static IR drop at peak          at most 3% per rail, node macros    1.47%,
                                at 5.91 mW                          1.50%
Static IR drop on workload      at most 3% per rail, reported       1.22%,
                                                                    1.22%
Cell area (own goal)            at most 4,584 um2                   4,553.1 um2
Setup and hold                  met in ``func`` and ``shift``       +107.9 ps,
                                                                    +4.35 ps
Latency                         29 cycles (at most 30)              29 cycles
Throughput                      at least 1,170 M lookups/s          1,170.35 M/s
Clock insertion delay           at most 350 ps, every leaf of clk   307.9 ps
Clock skew                      at most 80 ps, every leaf of clk    41.2 ps
SLVT share                      at most 32% of cells                17.9%
Size                            at most 34,600 synthesized cells    17,356
Die area                        at most 55,850 um2, ratio 1.32 to   55,630 um2, 1.3246
                                1.335
Ports                           die, pins and order of              held (frozen check)
                                lir_compact_wide
==============================  ==================================  ===================

The figures rest on typical-only macro models where they touch the macros
and are estimates there.
