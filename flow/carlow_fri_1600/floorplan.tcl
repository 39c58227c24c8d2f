source flow/carlow_fri/floorplan.tcl

# LANE RESET REGISTERS
# Each lane's reset register and the inverter that drives the lane's rst_n
# pin join the merge column's region, so that they stand beside the rst_n
# pins at the column's foot. Left free, the placer put lane 1's register in
# the strip 130 um from its pin, and rst_n reached the lane 320 ps after the
# clock at SS, against the lane's 245 ps budget.
set merge_group [$block findGroup merge_region]
foreach lane $lanes {
  set net [[[$block findInst $lane] findITerm rst_n] getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inverter [$driver getInst]
    $merge_group addInst $inverter
    foreach input [$inverter getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match rst_lane_n* [[$source getInst] getName]]} {
          $merge_group addInst [$source getInst]
          puts "floorplan: [[$source getInst] getName] and [$inverter getName] in region merge_region"
        }
      }
    }
  }
}
