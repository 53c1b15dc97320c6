# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R

# Fill each threshold's rows with its own fillers
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Keep the fractional drive strengths out, as the platform does, and keep
# repair from turning logic into scan flops or clock gates.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Liberty of one corner (SS, TT or FF), standard cells of every Vt
proc cell_liberty_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The SRAMs have one typical view, used at every corner.
proc sram_liberty_files {} {
  set files {}
  foreach master $::sram_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::sram_lefs {
    read_lef $lef
  }
}

# Read cells first: the first library read sets the time unit (ps).
proc read_platform_liberty {corner} {
  foreach lib [cell_liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib [sram_liberty_files] {
    read_liberty $lib
  }
}

# Liberty of several corners in one session, for the repairs after the tree
proc read_platform_corners {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [concat [cell_liberty_files $corner] [sram_liberty_files]] {
      read_liberty -corner $name $lib
    }
  }
}
