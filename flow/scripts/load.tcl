# ============================================================================
# load.tcl : kit views, checkpoints and reports shared by stages
# ============================================================================

source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count

# Kit views, every stage
proc read_kit {} {
  global tech_lef cell_lef sram_dir macro_cells corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Checkpoints
proc open_stage {stage} {
  global out platform_dir
  read_kit
  read_db $out/$stage.odb
  read_sdc $out/$stage.sdc
  source flow/scripts/rc.tcl
}

proc save_stage {stage previous} {
  global out
  write_db $out/$stage.odb
  write_verilog $out/$stage.v
  write_def $out/$stage.def
  file copy -force $out/$previous.sdc $out/$stage.sdc
}

# Microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Slack per clock at one corner: worst path, WNS and TNS
proc report_clock_slack {file corner} {
  set handle [open $file w]
  puts $handle [format "%-10s %-6s %10s %12s %10s" clock check wns_ns tns_ns failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {max min} {
      set paths [find_timing_paths -to $clock -path_delay $check -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      if {![llength $paths]} {
        set paths [find_timing_paths -to $clock -path_delay $check -corner $corner -group_path_count 1]
      }
      set wns ""
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
        if {$slack < 0.0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      set label [expr {$check eq "max" ? "setup" : "hold"}]
      puts $handle [format "%-10s %-6s %10.3f %12.3f %10d" $name $label $wns $tns $failing]
    }
  }
  close $handle
}
