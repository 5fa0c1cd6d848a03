======================================
r01: Floorplan and grid on the macros
======================================

1. Run
======

The floorplan, macro, tap, grid and pin stages ran on a netlist that held
only the 21 SRAM macros and the top's ports, before the RTL was complete. The
outline came out at 280.7 by 210.6 um, set by the least width of the macro
columns and channels, since the netlist had no standard cells.

2. Findings
===========

The grid stopped with no M6 straps at all. M6 and M8 both run east to west,
so no via could join them, and the grid builder dropped the M6 straps as
floating::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (282.9060, 212.7690) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The M6 straps now join the M9 mesh, which crosses them, with the cut pitch of
0.078 um that the via rules need.

Once the grid was built, the picture showed no rows in channels A to D. A
channel of 18.36 um (14 um of row plus two halos of 2.16 um) loses a site at
each end when its rows are snapped to the site grid, and the tap stage then
drops the 13.98 um pieces as too short for a tap. Four sites were added to
the least channel width.

The following table gives the rows found in each channel.

================ ============== ===============
Channel          Before         After
================ ============== ===============
west             631 rows       631 rows
A, B, C, D       none           631 rows each
E                626 rows       626 rows
================ ============== ===============

3. Not checked
==============

The grid's vias above M6 were not checked against the design rules, and no
drop analysis was run, as M8 and M9 carry no resistance in the platform's
RC settings.
