# ==============================================================================
# routability.tcl      laypnr judges whether the layout routes clean
# ==============================================================================

# check_routability routes a copy without timing and leaves the design as it
# was. Its verdict, 1 for clean, is left for the stage to print.
set ::routable [check_routability -report_file $::routability_report]
