# GLOBAL PLACEMENT
# Outside the lanes and macros the top is sparse, so a low target density
# keeps unrelated logic out of the merge column and the bank channels, which
# must keep room for hold buffers on the SRAM inputs.
global_placement -timing_driven -routability_driven -density 0.55

# The floorplan's regions only steer global placement. Legalization, repair
# and the clock tree may put any cell anywhere, so that hold and repair
# buffers stay beside the pins that they serve.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN
stitch_scan_chains $scan_chains $scan_chain_limit

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
