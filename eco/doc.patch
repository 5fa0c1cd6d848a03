--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -267,13 +267,16 @@
 node write     DATA7..DATA0 (255:0)           node bits 255:0
 exact write    DATA1[9:0], DATA0 (41:0)       entry bits 41:0, bits 63:42 written 0
 record write   DATA1[6:0], DATA0 (38:0)       record bits 38:0
-default write  DATA0[11:0]                    valid (11), subinterface index (10:0)
+default write  DATA0[12:0]                    range first (12), valid (11),
+                                              subinterface index (10:0)
 root commit    DATA0[8:0]                     valid (8), level-0 node (7:0)
 =============  =============================  ======================================
 
-Bit 12 of DATA0 in a default write is reserved for the late change and must
-be written 0. The formats of the node, the exact entry and the record are in
-Bergerac-LIR Specification, section 4.
+Bit 12 of DATA0 in a default write is the port's range-first option. At 0
+an exact hit wins over a range hit (kind 3), and at 1 the range hit wins
+(kind 2). The option is written with the port's default in one command.
+The formats of the node, the exact entry and the record are in Bergerac-LIR
+Specification, sections 4 and 9.
 
 6.4 Read results
 ----------------
@@ -287,7 +290,8 @@
 0..7   node level     0 to 255      node bits 64w+63 to 64w, for WORD w
 8..11  exact ways     0 to 255      entry bits 63:0, with 63:42 at 0
 12     record         0 to 2047     record bits 38:0
-13     default        0 to 63       valid (11), subinterface index (10:0)
+13     default        0 to 63       range first (12), valid (11), subinterface
+                                    index (10:0)
 14     root           0 to 63       valid (8), level-0 node (7:0)
 =====  =============  ============  ================================================
 
@@ -361,6 +365,10 @@
 reaches the take logic, and four-state simulation of the netlist then keeps
 the sweep and READY unknown.
 
+A core reset clears the range-first option of every port with its default, so
+every port is exact first until software writes its default again. An APB
+reset alone leaves every option as it stands.
+
 ================
 8 Software rules
 ================
@@ -382,7 +390,8 @@
    ``apb_pslverr``, so software reads STATUS after every command and after
    any unexpected ``apb_pslverr``, and polls it while it sends no command.
    When CORE_RESET is 1, software waits for READY, clears CORE_RESET and
-   writes every table again, committing every root last.
+   writes every table again, every default with its range-first option,
+   committing every root last.
 5. Overlapping outer ranges are compiled as in Bergerac-LIR Specification,
    section 2.3, and ranges whose order matters get distinct priorities.
 
@@ -411,6 +420,11 @@
 | An exact, default or record    | A lookup sees the new entry exactly when the token entered ROOT ahead of |
 | write with lookups in flight   | it, as for a commit.                                                     |
 +--------------------------------+--------------------------------------------------------------------------+
+| A default write and a lookup   | They never hold MERGE in one cycle. A lookup that entered ROOT behind    |
+| of the same port at MERGE      | the token is chosen with the new default and the new range-first option, |
+|                                | and one that entered ahead of it with the old ones. A lookup never sees  |
+|                                | the option of one default write with the default of another.             |
++--------------------------------+--------------------------------------------------------------------------+
 | A node write over one node of  | The node is written in one cycle at both macros, so a lookup sees it     |
 | a committed tree               | whole, old or new. A change that spans several nodes must be made by     |
 |                                | copy and commit (section 8).                                             |
@@ -437,7 +451,8 @@
 +--------------------------------+--------------------------------------------------------------------------+
 | Several exact ways hit         | The lowest way wins.                                                     |
 +--------------------------------+--------------------------------------------------------------------------+
-| An exact hit and a range hit   | The exact hit wins (kind 3).                                             |
+| An exact hit and a range hit   | The exact hit wins (kind 3) on a port whose range-first option is 0, and |
+|                                | the range hit wins (kind 2) on a port whose option is 1.                 |
 +--------------------------------+--------------------------------------------------------------------------+
 | A key on a range bound         | The range matches, because both bounds are inclusive.                    |
 +--------------------------------+--------------------------------------------------------------------------+
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -55,7 +55,9 @@
 
 Three searches run on each key and the best result is kept. An exact match
 wins over a range match, a range match wins over the port default, and a key
-that finds none of the three returns kind 0.
+that finds none of the three returns kind 0. A port whose range-first option
+is set (section 9) takes a range match ahead of an exact match, and the
+default and kind 0 keep their places.
 
 2.2 Range search
 ----------------
@@ -142,9 +144,10 @@
 2.5 Result
 ----------
 
-The merge picks the result kind as in the following table. For kinds 1 to 3
-the record at the subinterface index is read and its bits 14:0 leave with the
-result.
+The merge picks the result kind as in the following table, row by row from
+the top. On a port with the range-first option the rows of kinds 3 and 2 are
+taken in the other order. For kinds 1 to 3 the record at the subinterface
+index is read and its bits 14:0 leave with the result.
 
 ====  =======  ===============================================  ===================
 Kind  Name     Condition                                        Subinterface index
@@ -183,7 +186,8 @@
 EX.A                   24          u_exact      each way's macro captures its index
 EX.R                   25          u_exact      key compares in four ways
 EX.P                   26          u_exact      way pick
-MERGE                  27          u_merge      exact, range or default chosen, default read
+MERGE                  27          u_merge      exact, range or default chosen in the port's
+                                                order, default and option read
 REC.A                  28          u_record     record macro captures the subinterface index
 OUT                    29          u_record     record read registered with the result
 =====================  ==========  ===========  ================================================
@@ -215,7 +219,7 @@
 Exact table     ``fakeram_256x64``    4       4 ways of 256 entries, 64 bits   EX.A
 Records         ``fakeram7_2048x39``  1       2,048 records, 39 bits           REC.A
 Roots           flops                 0       64 entries, 9 bits               ROOT
-Defaults        flops                 0       64 entries, 12 bits              MERGE
+Defaults        flops                 0       64 entries, 13 bits              MERGE
 ==============  ====================  ======  ===============================  ===========
 
 Every macro is behind a wrapper (``lir_sram_256x128``, ``lir_sram_256x64``,
@@ -276,9 +280,8 @@
 
 A record is 39 bits and opaque to the block, and its bits 14:0 go out with
 the result. A root entry is {valid, level-0 node[7:0]} and a default entry is
-{valid, subinterface[10:0]}. Bit 12 of the default's command data is reserved
-for the late change (section 9). It is written 0 and is not stored in the
-frozen design.
+{range first, valid, subinterface[10:0]}. The range-first option of the late
+change (section 9) is the default's bit 12.
 
 4.4 Capacity
 ------------
@@ -364,7 +367,7 @@
 ================  =====  ========  ================================================
 
 The data of an exact write is ``wbus_data[41:0]``, of a record write
-``wbus_data[38:0]``, of a default write ``wbus_data[11:0]`` and of a root
+``wbus_data[38:0]``, of a default write ``wbus_data[12:0]`` and of a root
 commit ``wbus_data[8:0]``.
 
 5.5 Handshake
@@ -435,15 +438,16 @@
 Reset           Effect
 ==============  =============================================================
 ``rst_n``       Lookups in flight are lost, descriptors are dropped and
-                ``out_valid`` is 0. Roots and defaults become invalid, the
-                register file clears and STATUS.CORE_RESET is set. Nodes and
-                records keep their contents but are unreachable. A token in
-                flight may or may not have written. Every APB transfer ends
-                with ``apb_pslverr``. After release the exact sweep runs.
+                ``out_valid`` is 0. Roots and defaults become invalid, every
+                port returns to exact first, the register file clears and
+                STATUS.CORE_RESET is set. Nodes and records keep their
+                contents but are unreachable. A token in flight may or may
+                not have written. Every APB transfer ends with
+                ``apb_pslverr``. After release the exact sweep runs.
 ``apb_rst_n``   The APB side gives no ``apb_pready`` and lowers its request.
-                Lookups go on with the tables as they stand, and the register
-                file and STATUS keep their values. A token already issued
-                completes without an acknowledge.
+                Lookups go on with the tables and options as they stand, and
+                the register file and STATUS keep their values. A token
+                already issued completes without an acknowledge.
 ==============  =============================================================
 
 The APB side holds a core-in-reset flag, which ``rst_n`` sets asynchronously
@@ -814,13 +818,53 @@
 9 Late change
 =============
 
-After the block closes, the exact-versus-range priority becomes a per-port
-option, stored beside the port defaults in the reserved bit 12 of the
-default's command data. MERGE is written so that the option joins as one
-select between the exact-first and range-first orders. The change lands as
-an ECO on the closed database with the outline, pins and macro placement
-unchanged and under the same limits, and channel E keeps free area and spare
-gates for it.
+9.1 Range-first option
+----------------------
+
+After the block closed, the exact-versus-range priority became an option of
+each port, taken as an ECO. The two orders are given in the following table.
+The kinds keep their codes, the default stays third and kind 0 last.
+
+======  ===========  ==========================================
+Option  Name         Order
+======  ===========  ==========================================
+0       exact first  exact, range, default, none (frozen order)
+1       range first  range, exact, default, none
+======  ===========  ==========================================
+
+With option 1 a lookup that has both an exact hit and a range hit returns
+kind 2 with the range result. A lookup with only one of the two hits gets
+that one under either option.
+
+9.2 Storage and ordering
+------------------------
+
+The option is held in 64 flops in ``u_merge``, one for each port in the
+default table (``g_entry[p].range_first``), on the entry clock gate of that
+port's subinterface index. A default write loads it from ``wbus_data[12]`` at MERGE
+in the same cycle as the port's valid bit and subinterface index. A lookup
+therefore sees the option and the default of one command, and it sees them
+exactly when the default write's token entered ROOT ahead of it. MERGE takes
+the option of the lookup's port as the one select that decides which of the
+exact and range candidates comes first, ahead of the default. A read of
+space 13 returns the option in bit 12.
+
+A core reset clears every option to 0 together with the default table,
+because the entry clock gates are enabled during reset and load 0. An APB
+reset alone changes no option. After a core reset the control plane writes
+every default again with its option (Bergerac-LIR Interface, section 8).
+
+9.3 ECO
+-------
+
+The change lands as an ECO on the closed database. The outline, the pins and
+the macro placement are unchanged, and the limits are the same. The frozen
+RTL stays as it is, and the change is applied as a patch to a copy of it.
+Latency (29 cycles), throughput, the register map and the error rules do not
+change, and bit 12 of a default write is no longer reserved. The new logic
+stands in channel D beside the default table, where the entries' clock gates
+are, and not in channel E's spare strip (run r13). One spare inverter
+served, and the spare flops, which have no scan input, did not.
 
 =======================
 10 Speed grade lir_fast
