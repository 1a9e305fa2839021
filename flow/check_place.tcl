source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set faults 0

# UNCONSTRAINED ENDPOINTS
# Timing is brought up to date first, so that the library's warnings on the
# spare cells' arcs go to the log and the report holds endpoints alone.
report_worst_slack -max
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
if {[file size $report] > 0} {
  utl::warn FLW 721 "unconstrained endpoints, listed in $report"
  incr faults
}

# MACROS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 722 "macro [$inst getName] is not fixed inside the core"
    incr faults
  }
}
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 723 "illegal placement: $message"
  incr faults
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      utl::warn FLW 724 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 725 "supply net $net: $message"
    incr faults
  }
}

if {$faults > 0} {
  utl::error FLW 726 "$faults faults in the placed layout"
}
utl::info FLW 727 "placed layout: constraints, macros and supplies clean"
