# Scenario power and static IR drop

source flow/platform.tcl
set step $::env(POWER_STEP)
set out $::env(POWER_OUT)
set corner $::env(POWER_CORNER)
set start [clock seconds]
suppress_msg 1212 198
file mkdir $out

# print a step with the elapsed time
proc progress {text} {
  global step start
  puts "power: $step: $text ([expr {[clock seconds] - $start}] s)"
}

# stop with a reason that the driver reports
proc stop {text} {
  progress "FAIL $text"
  exit 1
}

# read an activity table of RTL path, transition density (1/s) and duty
proc read_activity {file} {
  set table [dict create]
  set handle [open $file]
  zlib push gunzip $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] key density duty
    dict set table $key [list $density $duty]
  }
  close $handle
  return $table
}

# annotate registers, named nets and input ports from an activity table
# Keys are RTL paths below the testbench's DUT with dots between scopes. The
# netlist joins the levels of a flattened module with slashes and names each
# flop after its register bit, with a suffix from synthesis ($_DFF_P_ and the
# like). The ASAP7 flops have only QN, which holds the inverted register, so
# QN takes the inverted duty.
proc annotate {table prefix} {
  global annotated_pins annotated_ports driver_pins clock_ports macro_masters tie_high tie_low
  set annotated_pins {}
  set annotated_ports {}
  set driver_pins {}
  set unmatched {}
  set counts [dict create registers 0 registers_matched 0 nets 0 nets_matched 0 ports 0 ports_matched 0 \
    drivers 0 ties 0]

  # hold the tie cells at their values
  # sta seeds every pin that nothing drives, tie outputs included, with its
  # default input activity, so the constant inputs of the compressor trees
  # would toggle at 0.1 a cycle.
  foreach tie [list $tie_high $tie_low] duty {1.0 0.0} {
    lassign $tie master pin_name
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
          sta::set_power_pin_activity $pin 0.0 $duty
          lappend annotated_pins $pin
          dict incr counts ties
        }
      }
    }
  }

  # named nets, at their drivers
  foreach net [get_nets -hierarchical *] {
    dict incr counts nets
    set drivers {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_driver]} {
        lappend drivers $pin
      }
    }
    $pins finish
    dict incr counts drivers [llength $drivers]
    lappend driver_pins {*}$drivers
    set key $prefix[string map {/ . \\ ""} [get_full_name $net]]
    if {[llength $drivers] == 0 || ![dict exists $table $key]} continue
    lassign [dict get $table $key] density duty
    foreach pin $drivers {
      sta::set_power_pin_activity $pin $density $duty
      lappend annotated_pins $pin
    }
    dict incr counts nets_matched
  }

  # registers, at their outputs
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] in $macro_masters} continue
    dict incr counts registers
    set name [regsub {\$_[A-Za-z0-9_]*$} [get_full_name $cell] ""]
    set key $prefix[string map {/ . \\ ""} $name]
    if {![dict exists $table $key]} {
      lappend unmatched $key
      continue
    }
    dict incr counts registers_matched
    lassign [dict get $table $key] density duty
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin lib_pin_name] eq "QN"} {
        sta::set_power_pin_activity $pin $density [expr {1.0 - $duty}]
      } else {
        sta::set_power_pin_activity $pin $density $duty
      }
      lappend annotated_pins $pin
    }
  }

  # input ports other than the clocks
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict incr counts ports
    if {![dict exists $table $prefix$name]} continue
    lassign [dict get $table $prefix$name] density duty
    sta::set_power_input_port_activity $port $density $duty
    lappend annotated_ports $port
    dict incr counts ports_matched
  }
  dict set counts pins [llength [lsort -unique $annotated_pins]]
  dict set counts unmatched $unmatched
  return $counts
}

# count the driver pins by the origin of their activity
proc driver_origins {} {
  global driver_pins
  set origins [dict create]
  foreach pin $driver_pins {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  return $origins
}

# stop when too few registers found their activity
proc check_match {counts label} {
  set share [expr {double([dict get $counts registers_matched]) / max(1, [dict get $counts registers])}]
  set least $::env(POWER_MATCH_MIN)
  if {$share < $least} {
    stop [format "%s: only %.1f%% of the registers matched the activity, below %.0f%%" \
      $label [expr {100 * $share}] [expr {100 * $least}]]
  }
}

# remove the annotation of the previous scenario
proc clear_annotation {} {
  global annotated_pins annotated_ports
  foreach pin $annotated_pins {
    sta::unset_power_pin_activity $pin
  }
  foreach port $annotated_ports {
    sta::unset_power_input_port_activity $port
  }
}

# read a nominal value of a corner from one of its Liberty files
proc nominal {lib key} {
  set handle [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $handle
  }
  set text [read $handle 20000]
  close $handle
  if {![regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $text -> value]} {
    stop "no $key in $lib"
  }
  return $value
}

# write the counts of one annotation as key value lines
proc write_counts {file counts} {
  set handle [open $file w]
  dict for {key value} $counts {
    if {$key ne "unmatched"} {
      puts $handle "$key $value"
    }
  }
  close $handle
  if {[dict exists $counts unmatched]} {
    set handle [open [regsub {annotation\.txt$} $file unmatched_registers.txt] w]
    puts $handle [join [dict get $counts unmatched] \n]
    close $handle
  }
}

# read the Liberty of the power corner
set libs [concat [corner_libs $corner] [list $bank_lib]]
if {[info exists ::env(POWER_EXTRA_LIBS)]} {
  set libs [concat $libs $::env(POWER_EXTRA_LIBS)]
}
progress "reading [llength $libs] Liberty files of corner $corner"
foreach lib $libs {
  read_liberty $lib
}
set clock_ports {core_clk fab_clk}
set macro_masters [list $bank_master qlg_quad]
set ::SIGNOFF_MODE func
if {$::env(POWER_CLOCKS_BUILT)} {
  set ::clock_tree_built 1
}

set supply [nominal [lindex $libs 0] nom_voltage]
progress "corner $corner at $supply V and [nominal [lindex $libs 0] nom_temperature] C"

if {$step eq "power"} {
  # link the top with the partition netlist under each of its instances
  read_verilog $::env(POWER_QUAD_NETLIST)
  read_verilog $::env(POWER_TOP_NETLIST)
  link_design qlg_top
  set quads [get_cells -filter "ref_name == qlg_quad" *]
  if {[llength $quads] == 0} {
    stop "no qlg_quad instance in $::env(POWER_TOP_NETLIST)"
  }
  set srams [get_cells -hierarchical -filter "ref_name == $bank_master" *]
  progress "linked qlg_top with [llength $quads] partitions and [llength $srams] SRAMs"
  read_sdc constraints/qlg_top.sdc

  # read the parasitics of each level
  read_spef $::env(POWER_TOP_SPEF)
  foreach quad $quads {
    read_spef -path [get_full_name $quad] $::env(POWER_QUAD_SPEF)
  }
  progress "parasitics read"

  # annotate and report each scenario
  set annotated_pins {}
  set annotated_ports {}
  foreach scenario $::env(POWER_SCENARIOS) {
    set dir $out/$scenario
    clear_annotation
    set counts [annotate [read_activity $dir/activity.tsv.gz] ""]
    write_counts $dir/annotation.txt $counts
    progress "$scenario: [dict get $counts registers_matched] of [dict get $counts registers] registers,\
      [dict get $counts nets_matched] nets and [dict get $counts ports_matched] ports matched,\
      [dict get $counts pins] pins annotated"
    check_match $counts $scenario
    report_power -digits 6 -format json > $dir/power.json
    progress "$scenario: design power reported"
    set origins [driver_origins]
    write_counts $dir/origins.txt $origins
    progress "$scenario: driver pins by origin of their activity: $origins"
    report_power -digits 3 > $dir/power.txt
    report_power -instances $quads -digits 6 -format json > $dir/partitions.json
    report_power -instances $srams -digits 6 -format json > $dir/srams.json
    progress "$scenario: partition and SRAM power reported"

    # keep the activity that reaches each SRAM's enables
    set handle [open $dir/sram_enables.tsv w]
    foreach sram $srams {
      foreach pin [get_pins -of_objects $sram] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni {ren_in wen_in}} continue
        lassign [get_property $pin activity] density duty origin
        puts $handle [join [list [get_full_name $sram] $pin_name $density $duty $origin] \t]
      }
    }
    close $handle
    progress "$scenario: SRAM enable activity written"
  }
  exit 0
}

if {$step eq "ir"} {
  set level $::env(POWER_LEVEL)
  read_db $::env(POWER_ODB)
  progress "read $::env(POWER_ODB)"
  if {$level eq "qlg_quad"} {
    read_sdc constraints/qlg_quad.sdc
  } else {
    read_sdc constraints/qlg_top.sdc
  }
  read_spef $::env(POWER_SPEF)

  # annotate the full-load activity
  set annotated_pins {}
  set annotated_ports {}
  set counts [annotate [read_activity $::env(POWER_ACTIVITY)] $::env(POWER_PREFIX)]
  write_counts $out/${level}_annotation.txt $counts
  progress "[dict get $counts registers_matched] of [dict get $counts registers] registers,\
    [dict get $counts nets_matched] nets matched, [dict get $counts pins] pins annotated"
  check_match $counts $level

  # give every instance its full-load power times the IR load factor
  # The macros' power in watts comes from the driver, the rest from sta. The
  # solver adds set_pdnsim_inst_power to its own sta power of the instance,
  # so only the difference to the wanted power is set.
  set scale $::env(POWER_SCALE)
  set given [dict create]
  set handle [open $::env(POWER_MACROS)]
  while {[gets $handle line] >= 0} {
    lassign $line name watts
    dict set given $name $watts
  }
  close $handle
  set names [open $out/${level}_macro_instances.txt w]
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set total 0.0
  set added 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      stop "sta does not know instance $name"
    }
    set own [lindex [sta::instance_power $sta_inst $scene] 3]
    set watts $own
    if {[dict exists $given $name]} {
      set watts [dict get $given $name]
      dict unset given $name
      set box [$inst getBBox]
      puts $names "$name [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]\
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]"
      progress "$name at [format %.3f [expr {1e3 * $watts}]] mW, [format %.3f [expr {1e3 * $own}]] mW by sta"
    }
    set extra [expr {$scale * $watts - $own}]
    if {$extra != 0.0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $extra
    }
    set total [expr {$total + $scale * $watts}]
    set added [expr {$added + $extra}]
  }
  close $names
  if {[dict size $given] > 0} {
    stop "no instance [dict keys $given] in $::env(POWER_ODB)"
  }
  progress "[format %.4f [expr {1e3 * $total}]] mW in all, $scale times full load,\
    [format %.4f [expr {1e3 * $added}]] mW added to sta's own"

  # give M8 and M9 a resistance
  # The platform leaves them without one, which stops the analysis (PSM-0021).
  # The value is sign-off's, 0.4 ohm a square at the 40 nm minimum width.
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01

  # solve each rail, fed at the listed points or else at the level's supply pins
  # A point feeds the top-layer nodes within one strap width of it.
  set feed_size 1.6
  foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set sources {}
    if {$::env(POWER_SOURCES) ne ""} {
      set vsrc $out/${level}_$net.vsrc
      set input [open $::env(POWER_SOURCES)]
      set output [open $vsrc w]
      set points 0
      while {[gets $input line] >= 0} {
        lassign $line point_net layer x y
        if {$point_net ne $net} continue
        puts $output "$x,$y,$feed_size,$voltage"
        incr points
      }
      close $input
      close $output
      set sources [list -vsrc $vsrc]
      progress "$net fed at $points points"
    }
    analyze_power_grid -net $net {*}$sources -voltage_file $out/${level}_$net.voltage.csv
    progress "$net solved"
  }
  exit 0
}

stop "unknown step $step"
