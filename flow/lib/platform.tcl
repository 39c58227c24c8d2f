# ASAP7 KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Each threshold voltage has its own implant, so a gap next to an SLVT
# cell takes an SLVT filler.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Drawn cells and the layer map for the GDS merge.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt

# LIBERTY BY CORNER
# LVT comes first so that it gives the flops and clock buffers, SLVT second.
# RVT is left out, so no flop is ever RVT.
proc kit_libs {corner} {
  set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt {LVT SLVT} {
    foreach {group stamp} $stamps {
      set name $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
      if {[file exists $name.gz]} { set name $name.gz }
      lappend files $name
    }
  }
  return $files
}

# Only typical views exist for the SRAMs, so they serve every corner.
proc macro_lib {name} { return $::lib_dir/$name.lib }
proc macro_lef {name} { return $::lef_dir/$name.lef }

# CELL RESTRICTIONS
# DFFHQx4 and DFFASRHQN have no scan twin, the clock gate wrapper names
# ICGx1 alone, and registers stay LVT. SDF cells enter only at the scan
# swap after synthesis.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DFFHQNx*_ASAP7_75t_SL
  SDFHx*_ASAP7_75t_SL
  ICGx*_ASAP7_75t_SL
  ICGx2*
  ICGx3*
  ICGx4*
  ICGx5*
  ICGx6*
  ICGx8*
}
set synth_dont_use [concat $dont_use SDF*]

# SCAN CELLS
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# WIRES
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# The platform's clock wire value (51 ohm/um) is that of the lower layers.
# Clock trees are estimated on M5 instead (19 ohm/um), where their long
# wires are routed.
set clock_wire_layer M5
