# ==============================================================================
# picture_clock.tcl    Clock tree of clk over the placement
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

set die_width  [microns [[[block] getDieArea] xMax]]
set die_height [microns [[[block] getDieArea] yMax]]
set margin     10.0

# Only cell outlines are drawn, so the placement stays faint under the tree.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false

# ------------------------------------------------------------------------------
# Nets of the tree by role
# ------------------------------------------------------------------------------
# A net belongs to the tree of clk when its drivers lead back to the clk
# port. The trunk, tap and macro nets carry the names that the clock tree
# stage gives them, and a leaf net is one that reaches a register.
# The colours are those of the viewer's highlight groups.
#              group  colour
set roles {
    leaf       {0     green}
    tap        {1     yellow}
    branch     {2     cyan}
    macro      {3     magenta}
    trunk      {4     red}
}
set counts {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set root [clock_source $input]
    }
    if {$root ne "clk"} continue

    set role branch
    if {$name eq "clk" || [string match clk_trunk_* $name]} {
        set role trunk
    } elseif {[string match clk_tap_* $name]} {
        set role tap
    } elseif {[string match clk_macro_* $name]} {
        set role macro
    } else {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                set role leaf
                break
            }
        }
    }
    gui::highlight_net $name [lindex [dict get $roles $role] 0]
    dict incr counts $role
}

# ------------------------------------------------------------------------------
# Legend and caption
# ------------------------------------------------------------------------------
set y -$margin
dict for {role setting} $roles {
    set count [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    gui::add_label 0 $y "$role  $count nets" "top left" [lindex $setting 1] 14
    set y [expr {$y - 4.0}]
}
set caption [expr {[info exists ::env(LIR_PICTURE_CAPTION)] ? $::env(LIR_PICTURE_CAPTION) : ""}]
gui::add_label $die_width -$margin "clk tree  $caption" "top right" white 14

save_image -width 2000 \
    -area [list -$margin [expr {$y - $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    $::env(LIR_PICTURE)

puts "Nets of the clk tree"
dict for {role count} $counts { puts [format "  %-7s %4d" $role $count] }
