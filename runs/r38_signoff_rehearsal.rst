=============================================
r38: Rehearsal of make signoff's build half
=============================================

A clean clone of commit 3142828 ran ``make signoff`` at eight threads per
build with the sign-off part cut down on the command line to the grade's
peak configuration (``SIGNOFF_LANES=C``, ``SIGNOFF_LANE_C`` holding
``lir_compact_wide_fast_peak`` at four threads, ``SIGNOFF_DATABASES``
holding the grade alone), so that the builds of all nine databases and the
lane, own-check and peak-window parts of the recipe ran before the release
run. It took 63 min 40 s on an otherwise idle machine and is not a
release run.

==============================================  ==================================
Part                                            Result
==============================================  ==================================
Builds of the nine databases from committed     49 minutes; every final netlist and
files                                           DEF at the README's hashes, the
                                                grade's for the third time
Peak configuration of the grade, lane C,        power 4 of 4, ir 2 of 2, as in run
four threads                                    wf_peak_r01
Own checks of the grade                         all passed (clock 307.9 / 41.2 ps,
                                                SLVT 17.9%, utilization 61.8%,
                                                floorplan, modes, reset check with
                                                test_mode at 0 and 1, scan)
Peak windows of lp, wide and the grade          all three passed
Whole sign-off run of the grade                 not in the cut-down lanes, so
                                                counted as failed
Instance check of the sweep change              no sign-off run of
                                                lir_eco_sweep, so failed
==============================================  ==================================

The run ended "not signed off: lir_compact_wide_fast
eco-sweep-instances-check", the two parts that the cut-down lanes left out:
a missing log or report fails, as it must. The lanes of whole runs side by
side were not exercised.
