# Synthesis of one level at the slow corner
#   gatesyn tools/synth.tcl LEVEL OUT_DIR BANKS THREADS SDC RTL_FILES...

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set banks [lindex $argv 2]
set threads [lindex $argv 3]
set sdc [lindex $argv 4]
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count $threads

# Standard cells, SS 0.63 V 100 C
# The first file sets the units (ps, fF), so the macros, in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# Macros and partition views
# BLOCK_LIBS names the partitions' timing views once the flow has written
# them. Until then the top sees the partitions as black boxes whose port
# timing synthesis guesses.
set partitions {smem_bank_group smem_collector}
set block_libs {}
if {[info exists ::env(BLOCK_LIBS)]} {
    set block_libs $::env(BLOCK_LIBS)
}
if {$level eq "smem_top"} {
    foreach lib $block_libs {
        read_liberty $lib
    }
} else {
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib
}

# Cells kept out of the netlist
# The thin xp cells have poor pin access, scan flops and clock gates are placed
# by the flow and the RTL, and DFFHQx4 and DFFLQx4 have no scan twin, so the
# scan swap could not reach them. The design has no falling-edge flop or latch.
# DFFASRHQNx1 stays allowed because the reset synchronizers need an
# asynchronous clear and no scan flop has one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# Registers as written
# The sign-off equivalence pairs registers by name and value, so none may be
# merged, dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# The synchronizers, clock gates and SRAM wrappers keep their module and
# instance names, which the crossing checks and the scan stitching look for.
# Patterns, because a partition holds only some of them.
set_keep_hierarchy -in_place {smem_sync* smem_reset_sync* smem_clock_gate* smem_sram_256x32* smem_sram_64x64_2p*}

# Sources
set read_options [list -top $level]
if {$level ne "smem_collector"} {
    lappend read_options -parameter BANKS=$banks
}
if {$level eq "smem_top"} {
    foreach partition $partitions {
        if {![llength [lsearch -all -inline -glob $block_libs */$partition*]]} {
            lappend read_options -blackbox $partition
        }
    }
}
read_rtl {*}$read_options $rtl_files
link_design

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal at the registers instead of estimating a tree.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv
