# The faster grade's flow settings. Every stage reads this file through flow/setup.tcl when the grade is built.

# MACRO CLOCK BRANCH
# At 833 ps the first routed layout (run 13) left one stage short of time: lane 1's read and collect, a register-file
# read followed by the collector's OR tree across lane 1's columns, at -3.1 ps, while the macros' own inputs kept
# +99.6 ps. The macros' clock therefore leads the registers' by 55 ps at the fast corner, not the base's 35, which
# moves about 35 ps at the slow corner from the macros' inputs to their reads.
set ::macro_offset_target 55.0

# EXPORT PORT
# Revision B's trial on the first routed layout (run 13) missed on the export outputs by 54 ps, with each output
# register an x1 scan flop driving its 9 fF output net at 150 ps of clock-to-output. The port's output registers are
# therefore x4 scan flops. The base's own pins leave them slack, so the timing-driven global placement and setup
# repair sized them down again on the first layout that had them: they are set after global placement, and no setup
# repair of the grade sizes a cell down.
set ::scan_drive {u_export_port.exp_data* 4 u_export_port.exp_valid* 4 u_export_port.exp_last* 4}
set ::setup_repair_options {-skip_size_down}

# PINS
# The grade drops into the base's slot, so its pins stand where the base's do: fast/pins.txt was written by
# scripts/pin_places.py from the base's floorplan, and make abstract-compare holds the two abstracts to each other.
# The pin placer would otherwise place them anew for the grade's netlist (it moved 429 of 463 on run 13's layout).
set ::pin_places fast/pins.txt
