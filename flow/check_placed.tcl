# Placed-stage checks: constraints, macros and supplies
# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# macro that is illegal, or a supply pin that no supply net reaches.

source [file join [file dirname [info script]] kit.tcl]
read_db $out_dir/placed.odb
set failures 0

proc fail {what} {
  puts "FAIL $what"
  incr ::failures
}

# partitions
# The top's paths end at the partitions' pins, which only their slow timing
# views constrain. Before the partitions are routed there are none.
if {$level eq "smem_top"} {
  foreach partition {smem_bank_group smem_collector} {
    set view $::env(PNR_ROOT)/$partition/${partition}_slow.lib
    if {[file exists $view]} {
      read_liberty $view
    } else {
      fail "no timing view of $partition"
    }
  }
}

# constraints
# The timer warns, and carries on, where an object query in the SDC finds
# nothing. Such a line is turned into a failure here.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched no|no objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts $unconstrained
if {[regexp {(\d+) unconstrained endpoint} $unconstrained -> endpoints]} {
  fail "$endpoints unconstrained endpoints"
}
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp {Warning} $setup_report]} {
  fail "timing setup is not clean"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  set step [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  if {[$box xMin] % $step != 0 || [$box yMin] % $step != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
puts "macros checked: $macros"
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

if {$failures > 0} {
  puts "CHECK FAIL $failures"
  exit 1
}
puts "CHECK PASS"
