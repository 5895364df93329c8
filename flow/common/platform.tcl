set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set flavour_tags {LVT L RVT R SLVT SL}
set cell_groups {AO INVBUF OA SIMPLE SEQ}
set corner_names {slow SS typical TT fast FF}
set macro_names {fakeram7_256x32 fakeram_256x64}

# the first flavour gives flops, ties and clock buffers
set flavours [split $::env(FLAVOURS)]
set primary_tag [dict get $flavour_tags [lindex $flavours 0]]

proc cell_lefs {} {
  global platform_dir flavours flavour_tags
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $flavour_tags $flavour]_1x_220121a.lef
  }
  return $lefs
}

proc macro_lefs {} {
  global platform_dir macro_names
  set lefs {}
  foreach macro $macro_names {
    lappend lefs $platform_dir/lef/$macro.lef
  }
  return $lefs
}

# one corner's cell Liberty, compressed files from their run-time copies
proc cell_liberty {corner {which {}}} {
  global platform_dir lib_dir flavours cell_groups corner_names
  if {$which eq ""} {
    set which $flavours
  }
  set code [dict get $corner_names $corner]
  set files {}
  foreach flavour $which {
    foreach group $cell_groups {
      set date [expr {$group eq "SEQ" ? "220123" : $group eq "INVBUF" ? "220122" : "211120"}]
      set name asap7sc7p5t_${group}_${flavour}_${code}_nldm_$date.lib
      if {[file exists $platform_dir/lib/NLDM/$name]} {
        lappend files $platform_dir/lib/NLDM/$name
      } else {
        lappend files $lib_dir/$name
      }
    }
  }
  return $files
}

# SRAM Liberty, typical only
proc macro_liberty {} {
  global platform_dir macro_names
  set files {}
  foreach macro $macro_names {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# cell choices
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]
set pass_buffer [list BUFx2_ASAP7_75t_$primary_tag A Y]
# One tap master at both levels: the well check of the assembled layout
# counts the partition's taps only under a master that the top uses too.
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
