# ECO ON THE ROUTED TOP
# Each session loads one corner (CORNERS) and runs one step (ECO_STEP), in
# the order that top.mk gives. On the routed and extracted top, the clock
# cells are sized, split and moved onto their rails' feeds, the clock taps
# are measured at both corners and balanced, then slew, setup and hold are
# repaired one corner a session, and the nets that changed are routed again
# while every other net keeps its wires. The routed result is judged, mended
# once more by the same repairs (eco_mend.tcl) and judged again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set step $::env(ECO_STEP)
set corner [lindex $::env(CORNERS) 0]
set terms_file $::env(RESULTS_DIR)/5_4_eco_nets.txt
set routed_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set clock_spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# EXTRACTION OF THE ROUTED TOP
# A session of its own, because extract_parasitics drops the router's
# patches from the database that it reads. One set of rules serves both
# corners.
if {$step eq "extract"} {
  read_db $::env(ECO_SOURCE)
  remove_fillers
  set file [open $terms_file w]
  dict for {name terms} [block_terms [ord::get_db_block]] {
    puts $file [list $name $terms]
  }
  close $file
  extract $routed_spef
  exit
}

# ESTIMATE OF THE CHANGED CLOCK NETS
# The clock step runs this file again as a second OpenROAD process on its
# changed database (ECO_STEP=estimate, ECO_ESTIMATE="odb spef"), which
# writes the placement estimate of every net. The clock step's own session
# keeps the routed extraction as its only parasitics, because after
# estimate_parasitics the repairs estimate every net again.
if {$step eq "estimate"} {
  lassign $::env(ECO_ESTIMATE) odb spef
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $spef
  exit
}
set eco_script [file normalize [info script]]

# The mending round (eco_mend.tcl) starts from the routed ECO at SS and
# goes on from that session's result at FF.
set mend_source [dict get [list slow $::env(RESULTS_DIR)/5_4_eco_route.odb \
  fast $::env(RESULTS_DIR)/5_4_eco_mend_slow.odb] $corner]
set source_db [dict get [list measure $::env(ECO_SOURCE) clock $::env(ECO_SOURCE) \
  repair $::env(RESULTS_DIR)/5_4_eco_slow.odb check $::env(RESULTS_DIR)/5_4_eco_route.odb \
  mend $mend_source final $::env(RESULTS_DIR)/5_4_eco_mend.odb \
  fill $::env(RESULTS_DIR)/5_4_eco_mend.odb] $step]
read_db $source_db
if {$step in {measure clock}} {
  remove_fillers
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# The steps check and final extract their database in the SS session, and
# the FF session reads that. The mending round works on the check's
# extraction.
if {$step in {check final}} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$step.spef
  if {$corner eq "slow"} {
    extract $spef
  }
} elseif {$step eq "mend"} {
  set spef $::env(RESULTS_DIR)/5_4_eco_check.spef
} else {
  set spef $routed_spef
}
read_spef $spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_${step}_$corner.rpt w]
report_slack $report "start"

# CLOCK TAPS
# Each tap's registers, measured at this corner. A delay pad's own delay is
# the mean over the pads already in the tree.
set library [dict get [list slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)] $corner]
set ::lane_insertion [lane_latency $library clk_core]
set ::pad_numbers [pad_numbers $block]
set taps [clock_taps $block]

# Mean delay of the pads of each master ({master ps ...}); the top's clk_mem
# gate has pads of its own master (clock_procs.tcl).
proc pad_delay {block} {
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {[string match *_pad_*_buffer [$inst getName]]} {
      dict lappend delays [[$inst getMaster] getName] \
        [expr {[clock_arrival [$inst getName]/Y] - [clock_arrival [$inst getName]/A]}]
    }
  }
  dict map {master values} $delays {mean $values}
}

proc label_delay {delays label} {
  set master [pad_master $label]
  if {![dict exists $delays $master]} {
    set master $::pad_cell
  }
  dict get $delays $master
}

proc write_taps {file_name taps pad_delay} {
  set file [open $file_name w]
  puts $file [list pad_delay {*}$pad_delay]
  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    set reference [expr {$kind eq "sram" ? [register_mean $data] : 0.0}]
    puts $file [list $key $kind [tap_arrival $key $entry] [chain_pads $iterm $label] $reference]
  }
  close $file
}

proc read_taps {file_name} {
  set values [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $values
}

proc env_or {name value} {
  expr {[info exists ::env($name)] ? $::env($name) : $value}
}

# CLOCK CELLS
# Settings, each with its default here:
# - ECO_CLOCK_SLEW (ps at SS, 55). These slews are the wires': in run T22 the
#   worst register clock pin read 124.9 ps at SS, 121.2 ps at FF and 121.5 ps
#   at TT in signoff, and in T23, after a round with an aim of 75 ps, 76.2 ps
#   at SS and 73.2 ps at FF; T24 with 55 ps read 55.3 ps at SS and passed
#   signoff's 60 ps at TT. So the aim at SS is signoff's 60 ps at TT less a
#   margin, not scaled by the cells' SS to TT ratio (about 1.45).
# - ECO_RAIL_DROP_MV and ECO_RAIL_OHMS, below.
set clock_slew [env_or ECO_CLOCK_SLEW 55]

# REGISTER CLOCK PIN SLEW
# Each net that brings a register or macro clock pin a slew above the aim
# gets the next size of the tree's buffers at its driver until the pin is
# within the aim or the largest size is reached. A clock gate takes the next
# ICG size. A net still above the aim gets a buffer for its late pins. What
# is left is listed in the report.
proc clock_pin_misses {aim} {
  set misses [dict create]
  set ::register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::register_clock_pins [get_full_name $pin] 1
    set slew [pin_slew $pin]
    if {$slew > $aim} {
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {![dict exists $misses $name] || [dict get $misses $name] < $slew} {
        dict set misses $name $slew
      }
    }
  }
  return $misses
}

# Worst slew at the register clock pins of a net (a buffer's input on it
# is not judged).
proc net_worst_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

set ::clock_splits 0
set ::clock_split_cell BUFx12_ASAP7_75t_SL
proc size_clock_drivers {report aim} {
  set orders {}
  foreach flavor {L R SL} {
    foreach {family sizes} {BUFx {2 3 4 4f 5 6f 8 10 12 12f 16f 24} ICGx {1 2 3 4 5}} {
      lappend orders [lmap size $sizes {
        set name $family${size}_ASAP7_75t_$flavor
        expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]}
      }]
    }
  }
  set misses [clock_pin_misses $aim]
  puts $report [format "register clock pins above %.1f ps at this corner: on %d nets" $aim [dict size $misses]]
  set left 0
  dict for {name slew} $misses {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $report [format "%s: %.1f ps, no single driver" $name $slew]
      incr left
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    set order {}
    foreach candidate $orders {
      if {[lsearch $candidate $master] >= 0} {
        set order $candidate
      }
    }
    set index [lsearch $order $master]
    while {$index >= 0 && $index < [llength $order] - 1 && [net_worst_clock_slew $net] > $aim} {
      incr index
      replace_cell $inst [lindex $order $index]
    }
    set after [net_worst_clock_slew $net]
    puts $report [format "%s (%s): %s to %s, worst clock pin %.1f to %.1f ps" $name $inst $master \
      [get_property $cell ref_name] $slew $after]

    # A leaf that the largest size cannot take is a long wire: in run T22's
    # tree, clknet_leaf_7_top_clk_core_regs reached 21 of the window's output
    # registers over 101 um. Its pins above the aim get a buffer of the
    # tree's at their centre.
    if {$after > $aim} {
      set loads {}
      set x 0
      set y 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $::register_clock_pins [get_full_name $load]] && [pin_slew $load] > $aim} {
          lappend loads $load
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      set index [incr ::clock_splits]
      set count [llength $loads]
      insert_buffer -load_pins $loads -buffer_cell $::clock_split_cell \
        -buffer_name eco_clock_split_$index -net_name eco_clock_split_net_$index \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      # insert_buffer may append a number to the names that it is given.
      set split_net [get_nets -of_objects [lindex $loads 0]]
      set split_buffer [get_full_name [get_cells -of_objects \
        [get_pins -of_objects $split_net -filter "direction == output"]]]
      [sta::sta_to_db_net $split_net] setSigType CLOCK
      set after [expr {max([net_worst_clock_slew $net], [net_worst_clock_slew $split_net])}]
      puts $report [format "%s: %s for %d pins above the aim, worst clock pin now %.1f ps" $name \
        $split_buffer $count $after]
    }
    if {$after > $aim} {
      incr left
    }
  }
  puts $report "clock nets still above the aim: $left"
  flush $report
}

# SUPPLY RAIL REACH
# Cells between two SRAMs hang on the M1 and M2 rails of their row, and in a
# channel that holds one M5 strap the rail is fed from that strap alone. In
# run T23 the worst VDD drop (2.01% against 2%) was at a clock leaf buffer
# (BUFx24) 3.8 um from the one strap in the 10 um channel between halo SRAMs
# 12 and 13: 9.1 mV at the strap and 5 mV more along the rail. The drop that
# a cell adds along its rail is about its current times the rail's
# resistance over its distance from the feeds: the distance to the feed
# where the rail ends past the cell, and d1 d2 / (d1 + d2) between two feeds.
# A clock cell whose estimate is above ECO_RAIL_DROP_MV (mV, 1.5) is moved
# onto its nearest feed and legalized there with the ECO's new cells; the
# nets of a moved cell are routed again, since its place is part of their
# terms (net_terms). A cell that legalization puts back where it was, for
# want of room at the feed, stays and is listed in the report. The
# power is this corner's (SS) with the flow's activities, which give a gated
# clock no toggles, so only the ungated trees' cells move; in T23 those held
# the four worst points. Tried on T23's routed ECO (5_4_eco_route.odb with
# its check's extraction, then in the mending round of T24): 16 cells above 1.5 mV, 13 moved by 0.9 to 5.2 um
# onto their feeds, 3 left where they were (clkbuf_leaf_39_top_clk_core_regs
# at 2.6 mV, clkbuf_0_top_clk_core at 2.5 mV, clkbuf_1_1_0_top_clk_core at
# 1.7 mV by this estimate). The rails' resistance is ECO_RAIL_OHMS (ohm per um,
# 27.9): the platform's layer RC for an 18 nm wire, 70.4 ohm per um on M1 and
# 46.2 ohm per um on M2, in parallel.
set rail_drop_limit [env_or ECO_RAIL_DROP_MV 1.5]
set rail_ohms [env_or ECO_RAIL_OHMS 27.9]
set supply_volts 0.7

# Feeds (x of each M2 to M3 via) and rail pieces (x ranges of the M2 rails)
# of each supply net, by the rail's centre line (dbu).
proc rail_grid {block} {
  set ::rail_feeds [dict create]
  set ::rail_pieces [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend ::rail_feeds [list $name $y] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < [$box getDX]} {
          dict lappend ::rail_pieces [list $name $y] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

# Distance (um) over which a cell at x draws on the rail {net y}: see above.
proc rail_reach {key x} {
  if {![dict exists $::rail_pieces $key]} {
    return 0.0
  }
  set feeds {}
  foreach piece [dict get $::rail_pieces $key] {
    lassign $piece low high
    if {$x >= $low && $x <= $high && [dict exists $::rail_feeds $key]} {
      set feeds [lsort -integer [lmap feed [dict get $::rail_feeds $key] {
        expr {$feed >= $low && $feed <= $high ? $feed : [continue]}
      }]]
      break
    }
  }
  if {![llength $feeds]} {
    return 1e3
  }
  set left ""
  set right ""
  foreach feed $feeds {
    if {$feed <= $x} {
      set left $feed
    } elseif {$right eq ""} {
      set right $feed
    }
  }
  if {$left eq ""} {
    set reach [expr {$right - $x}]
  } elseif {$right eq ""} {
    set reach [expr {$x - $left}]
  } else {
    set reach [expr {double($x - $left) * ($right - $x) / ($right - $left)}]
  }
  expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Worst reach over a cell's supply pins' rails (its bottom and top edges)
# and the nearest feed on that rail.
proc cell_reach {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst 0.0
  set feed $x
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach y [list [$box yMin] [$box yMax]] {
      set key [list [$net getName] $y]
      set reach [rail_reach $key $x]
      if {$reach > $worst && $reach < 1e3} {
        set worst $reach
        set best ""
        foreach candidate [dict get $::rail_feeds $key] {
          if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
            set best $candidate
          }
        }
        set feed $best
      }
    }
  }
  list $worst $feed
}

proc rail_drop {inst reach} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL"} {
    error "rail_drop: no timing instance [$inst getName]"
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  expr {$power / $::supply_volts * $::rail_ohms * $reach * 1e3}
}

proc move_to_feeds {block report limit} {
  upvar #0 cells cells
  rail_grid $block
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      continue
    }
    lassign [cell_reach $inst] reach feed
    set drop [rail_drop $inst $reach]
    if {$drop <= $limit} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x y
    lappend moved [list $inst $reach $drop $x]
    $inst setLocation [expr {$feed - $width / 2}] $y
    dict unset cells [$inst getName]
  }
  puts $report "clock cells above $limit mV of rail drop: [llength $moved], moved onto their feeds"
  flush $report
  return $moved
}

proc report_moves {report moved limit} {
  set left 0
  foreach entry $moved {
    lassign $entry inst reach drop x
    lassign [cell_reach $inst] after
    set drop_after [rail_drop $inst $after]
    if {$drop_after > $limit} {
      incr left
    }
    puts $report [format "%s (%s): reach %.2f to %.2f um, rail drop %.2f to %.2f mV, moved %.2f um" \
      [$inst getName] [[$inst getMaster] getName] $reach $after $drop $drop_after \
      [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 0] - $x)}]]]
  }
  puts $report "moved clock cells still above $limit mV: $left"
  flush $report
}

# SPEF OF THE CHANGED CLOCK
# The routed extraction with the blocks of the changed nets taken from the
# placement estimate (both written by OpenROAD; the estimate's names are
# written out in place of its name-map indices, and its units converted).
# read_spef drops every parasitic that it does not read, so one file must
# hold both. Tried on the release lane of this run's commit (ssb_lane
# 5_2_route.odb, its driver of _00003_ moved by 10 um): an unchanged net
# read the extraction's slews (66.51 ps), the changed net its estimate's
# (66.66 ps, against 45.27 ps on its old wire).
proc spef_name_map {file_name} {
  set names [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $file
  return $names
}

proc spef_net_key {token names} {
  if {[regexp {^\*(\d+)$} $token -> index] && [dict exists $names $index]} {
    set token [dict get $names $index]
  }
  string map {\\ {}} $token
}

# A line with each name-map index (*N before a colon, a space or the end)
# written out as its name.
proc spef_unmap {line names} {
  set result ""
  set start 0
  foreach match [regexp -all -inline -indices {\*\d+(?=[: ]|$)} $line] {
    lassign $match first last
    set index [string range $line [expr {$first + 1}] $last]
    if {![dict exists $names $index]} {
      error "SPEF index *$index not in the name map"
    }
    append result [string range $line $start [expr {$first - 1}]] [dict get $names $index]
    set start [expr {$last + 1}]
  }
  append result [string range $line $start end]
}

# Capacitance and resistance units of a SPEF, in F and ohm.
proc spef_units {file_name} {
  set scale {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3}
  set units [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT ([0-9.eE+-]+) (\S+)} $line -> kind value unit]} {
      dict set units $kind [expr {$value * [dict get $scale [string toupper $unit]]}]
    } elseif {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $file
  if {[dict size $units] != 2} {
    error "$file_name: no C_UNIT or R_UNIT"
  }
  return $units
}

# The last field of a line, scaled.
proc spef_scale_last {line factor} {
  set fields [split [string trimright $line] " "]
  set value [lindex $fields end]
  lreplace $fields end end [format %.6g [expr {$value * $factor}]]
}

proc merge_spef {routed estimated changed merged} {
  set from [spef_units $estimated]
  set to [spef_units $routed]
  set cap_factor [expr {[dict get $from C] / [dict get $to C]}]
  set res_factor [expr {[dict get $from R] / [dict get $to R]}]
  set wanted [dict create]
  # Names compare without escapes: the database keeps a bus net's
  # backslashes and the SPEF escapes its dots as well.
  foreach name $changed {
    dict set wanted [string map {\\ {}} $name] 1
  }
  # The estimate's blocks of the changed nets, with names in place of indices.
  set names [spef_name_map $estimated]
  set blocks {}
  set found 0
  set file [open $estimated]
  set take 0
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> token]} {
      set key [spef_net_key $token $names]
      set take [dict exists $wanted $key]
      if {$take} {
        dict set wanted $key 2
        incr found
      }
    }
    if {$take} {
      set line [spef_unmap $line $names]
      if {[regexp {^\*(\w+)} $line -> keyword]} {
        set section $keyword
        if {$keyword eq "D_NET"} {
          set line [join [spef_scale_last $line $cap_factor] " "]
        }
      } elseif {[string trim $line] ne "" && $section in {CAP RES}} {
        set line [join [spef_scale_last $line [expr {$section eq "CAP" ? $cap_factor : $res_factor}]] " "]
      }
      lappend blocks $line
    }
    if {[string match {\*END*} $line]} {
      set take 0
    }
  }
  close $file
  # The routed extraction without those nets.
  set names [spef_name_map $routed]
  set in [open $routed]
  set out [open $merged w]
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> token]} {
      set skip [dict exists $wanted [spef_net_key $token $names]]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    }
    if {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  puts $out ""
  puts $out [join $blocks "\n"]
  close $out
  set missing [dict keys [dict filter $wanted value 1]]
  list $found $dropped $missing
}

# ESTIMATES OF THE CHANGED NETS
# Every net whose terms differ from those of an extraction (a moved, resized
# or split clock cell, a delay pad, a repair's buffer) is timed on its
# placement estimate, written by a second OpenROAD process (step estimate)
# and merged into the extraction of all other nets; otherwise it keeps the
# extraction of its old wires, or has none at all if it is new. Those nets
# are the ones that the route takes again.
proc read_terms {file_name} {
  set terms [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set terms [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $terms
}

proc estimate_changed {block before base merged tag report} {
  set changed {}
  dict for {name terms} [block_terms $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  set db $::env(RESULTS_DIR)/5_4_eco_${tag}_estimate.odb
  set estimate $::env(RESULTS_DIR)/5_4_eco_${tag}_estimate.spef
  write_db $db
  file delete {*}[glob -nocomplain [file rootname $estimate]*.spef]
  set step $::env(ECO_STEP)
  set ::env(ECO_STEP) estimate
  set ::env(ECO_ESTIMATE) [list $db $estimate]
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_splash $::eco_script >@ stdout 2>@ stderr} message]
  set ::env(ECO_STEP) $step
  unset ::env(ECO_ESTIMATE)
  file delete $db
  # estimate_parasitics writes one file a corner, named after the corner.
  set written [glob -nocomplain [file rootname $estimate]*.spef]
  if {$status || [llength $written] != 1} {
    error "estimate of the changed nets failed ([llength $written] files): $message"
  }
  lassign [merge_spef $base [lindex $written 0] $changed $merged] found dropped missing
  file delete [lindex $written 0]
  puts $report "nets changed since the extraction: [llength $changed], estimated: $found, extraction dropped: $dropped"
  if {[llength $missing]} {
    error "the estimate lacks [llength $missing] of the changed nets: [lrange $missing 0 9]"
  }
  read_spef $merged
}

# ROUTING OF THE CHANGED NETS
# Unlike route_again, every unchanged net keeps its wires as well as its
# guides, so the router has only the changed nets and the violations around
# them to route. A whole route of the top takes hours. On a copy of run L11's
# routed lane with the wires kept, the route after a hold repair at FF (1,343
# changed nets) ended with no violation in 517 s on three threads, where the
# lane's whole route takes 339 s on twelve. The databases of this script keep
# the router's patches, because extraction runs in a session of its own.
proc route_changed {block before report} {
  set kept [dict create]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terms $net]} {
      dict set kept $net [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]
      }]
    } else {
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $report "nets routed again: $changed, kept with their wires: [dict size $kept]"
  flush $report

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -allow_congestion \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  dict for {net guides} $kept {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
  detailed_route_again $block
}

if {$step in {measure check final}} {
  write_taps $::env(REPORTS_DIR)/eco_taps_${step}_$corner.txt $taps [pad_delay $block]
}
if {$step eq "measure"} {
  close $report
  exit
}

# Only cells that are new or resized move in legalization.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

if {$step eq "mend"} {
  source [file join [file dirname [info script]] eco_mend.tcl]
}

if {$step eq "clock"} {
  # PORT NET RULE
  # A net that reaches a port keeps the default rule: run T13's wide port
  # net left three RECTONLY violations at the clk_core pin.
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts $report "[$net getName]: default rule at its port"
    }
  }

  # GATED TREE ROOTS
  # A gate whose output slew is above ECO_GATE_SLEW ps gets the next stronger
  # drive until it is below. In run T13 the checkpoint write gate's tree took
  # 152 ps at SS from the gate's clock pin to its registers.
  set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavor]} {
      continue
    }
    set output [get_pins [$inst getName]/GCLK]
    set before [get_property $output slew_max_rise]
    set index [lsearch $gate_sizes $size]
    while {[get_property $output slew_max_rise] > $::env(ECO_GATE_SLEW) && $index < [llength $gate_sizes] - 1} {
      incr index
      replace_cell [$inst getName] [lindex $gate_sizes $index]$flavor
    }
    if {[[$inst getMaster] getName] ne $master} {
      puts $report [format "%s: %s to %s, output slew %.1f to %.1f ps" [$inst getName] $master \
        [[$inst getMaster] getName] $before [get_property $output slew_max_rise]]
    }
  }

  # CLOCK CELLS
  # Register clock pin slew (size_clock_drivers) and the clock cells' rail
  # drop (move_to_feeds) are mended here, ahead of the balance and the
  # repairs, so that the ECO's route takes them and the check's extraction,
  # on which the mending round repairs, holds their new wires. Until then
  # the nets that these change, and the balance's pads after them, are timed
  # on their placement estimate (estimate_changed): a moved or split clock
  # net keeps the extraction of its old wires otherwise, which in T24 (where
  # the mending round made these changes) read its arrivals up to 38 ps late
  # at FF, and a new pad's net has no parasitics at all. The SS arrival of
  # each tap is taken before and after the clock cells change, and its FF
  # arrival, measured before (step measure), moves by the same change scaled
  # by the pads' FF to SS delay.
  set slow_before [dict create]
  dict for {key entry} $taps {
    dict set slow_before $key [tap_arrival $key $entry]
  }
  size_clock_drivers $report $clock_slew
  report_slack $report "clock drivers sized (old wires)"
  set moved [move_to_feeds $block $report $rail_drop_limit]
  legalize $block $cells
  report_moves $report $moved $rail_drop_limit
  set routed_terms [read_terms $terms_file]
  estimate_changed $block $routed_terms $routed_spef $clock_spef clock $report
  report_slack $report "clock cells' nets estimated"
  set fast_shift [dict create]
  dict for {key entry} $taps {
    dict set fast_shift $key [expr {[tap_arrival $key $entry] - [dict get $slow_before $key]}]
  }

  # BALANCE AT BOTH CORNERS
  # A pad's delay falls by about 40% from SS to FF and a routed wire's by
  # about 25% (run T13), so a count that levels a tap at SS can leave it 50
  # ps off at FF. Each tap takes the count that keeps its worse corner
  # closest to that corner's target. The target at each corner is the latest
  # tap once its own chain is out, and SRAMs keep their lead on their
  # launching registers, scaled by the corner's pad delay.
  set slow_delays [pad_delay $block]
  set fast [read_taps $::env(REPORTS_DIR)/eco_taps_measure_fast.txt]
  set fast_delays [dict get $fast pad_delay]
  set slow_delay [dict get $slow_delays $::pad_cell]
  set fast_delay [dict get $fast_delays $::pad_cell]
  set lead $::env(SRAM_CLOCK_LEAD_PS)
  set slow_target 0.0
  set fast_target 0.0
  set arrivals [dict create]
  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    set pads [chain_pads $iterm $label]
    set slow_arrival [tap_arrival $key $entry]
    set fast_arrival [expr {[lindex [dict get $fast $key] 1] + \
      [dict get $fast_shift $key] * $fast_delay / $slow_delay}]
    dict set arrivals $key [list $slow_arrival $fast_arrival $pads]
    if {$kind ni {sram divided}} {
      set slow_target [expr {max($slow_target, $slow_arrival - $pads * $slow_delay)}]
      set fast_target [expr {max($fast_target, $fast_arrival - $pads * $fast_delay)}]
    }
  }
  puts $report [format "pad delay %.1f ps at SS, %.1f ps at FF; targets %.1f ps and %.1f ps" \
    $slow_delay $fast_delay $slow_target $fast_target]

  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    lassign [dict get $arrivals $key] slow_arrival fast_arrival pads
    if {$kind eq "sram"} {
      set slow_aim [expr {[register_mean $data] - $lead}]
      set fast_aim [expr {[lindex [dict get $fast $key] 3] - $lead * $fast_delay / $slow_delay}]
    } else {
      set slow_aim $slow_target
      set fast_aim $fast_target
    }
    set tap_slow [label_delay $slow_delays $label]
    set tap_fast [label_delay $fast_delays $label]
    set best 0
    set best_miss 1e9
    for {set count [expr {-$pads}]} {$count <= 30} {incr count} {
      set miss [expr {max(abs($slow_arrival + $count * $tap_slow - $slow_aim), \
                          abs($fast_arrival + $count * $tap_fast - $fast_aim))}]
      if {$miss < $best_miss - 0.5} {
        set best $count
        set best_miss $miss
      }
    }
    if {$best > 0} {
      set first [expr {[dict exists $::pad_numbers $label] ? [dict get $::pad_numbers $label] : 0}]
      add_pads $iterm $first $best $label
      dict set ::pad_numbers $label [expr {$first + $best}]
    } else {
      for {set index 0} {$index < -$best} {incr index} {
        if {[$iterm isOutputSignal]} {
          remove_buffer [pad_load [$iterm getNet] $label]
        } else {
          remove_buffer [[net_driver [$iterm getNet]] getInst]
        }
      }
    }
    puts $report [format "%-48s %-7s SS %6.1f FF %6.1f pads %2d %+3d, off by %5.1f ps" \
      $key $kind $slow_arrival $fast_arrival $pads $best $best_miss]
  }
  legalize $block $cells
  report_slack $report "clock taps balanced"
  estimate_changed $block $routed_terms $routed_spef $clock_spef clock $report
  report_slack $report "pads' nets estimated"

  # REPAIR AT SS
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_slack $report "slew and capacitance repaired"
  size_slew_drivers $report $::env(ECO_SLEW_MARGIN)
  report_slack $report "slew drivers sized"

  # Without buffer removal, whose slew estimate crashed the lane's ECO in a
  # session like this one (signal 11 in GlobalRouter::getPinGridPositions).
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_slack $report "setup repaired"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
  report_slack $report "hold repaired"

  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
  exit
}

if {$step eq "repair"} {
  estimate_changed $block [read_terms $terms_file] $routed_spef $::env(RESULTS_DIR)/5_4_eco_repair.spef \
    repair $report
  report_slack $report "changed nets estimated"

  # REPAIR AT FF
  # This session sees only the fast corner's setup slack, which lies a few
  # hundred ps above the slow corner's on a long path (T21 at global route:
  # the output slots' head_q +171.6 ps at FF, -81.8 ps at SS). With the flow's
  # setup margin, hold delay went onto the stems of setup-critical paths
  # (sten_ready and u_ckpt_stage.write_row_q). A hold buffer may go only
  # where the fast corner's setup slack stays above ECO_FAST_SETUP_GUARD ps:
  # a path of D ps at SS is about 0.375 D faster at FF, and a delay cell
  # about 1.9 times slower at SS, so 400 ps keeps a 1,000 ps path whole.
  set guard [expr {[info exists ::env(ECO_FAST_SETUP_GUARD)] ? $::env(ECO_FAST_SETUP_GUARD) : 400}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $guard -max_buffer_percent 5 -verbose
  report_slack $report "hold repaired"
  legalize $block $cells

  set before [dict create]
  set file [open $terms_file]
  while {[gets $file line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $file
  route_changed $block $before $report
  write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
  close $report
  exit
}

# CHECK AFTER ROUTING
# The routed top is extracted (at SS, for both sessions) and judged at each
# corner: after the ECO's route (step check), whose misses the mending round
# takes, and after the mending round's route (step final), whose misses are
# reported, not mended.
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set worst_clock_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $worst_clock_slew} {
    set worst_clock_slew [pin_slew $pin]
    set clock_pin [get_full_name $pin]
  }
}
puts $report [format "worst register clock pin slew %.1f ps at %s" $worst_clock_slew $clock_pin]

# STENCIL PORT REGISTERS
# The output slots' registers launch the stencil port, the most of the top's
# clk_core registers on port paths (T24's signoff: 4,128, with a port skew of
# 56.6 ps against 5% of the period, u_window.g_output[7].slot0_q[102] at 451
# ps against a mean of 507.6 ps). Their clock arrivals, for the record; the
# flow does not act on them.
set slot_arrivals {}
dict for {key entry} $taps {
  if {[string match {u_window.g_output*_gate.u_icg} $key]} {
    set gate [$block findInst $key]
    foreach pin [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1] {
      lappend slot_arrivals [list [clock_arrival $pin] $pin]
    }
  }
}
if {[llength $slot_arrivals]} {
  set slot_arrivals [lsort -real -index 0 $slot_arrivals]
  set slot_mean [mean [lmap entry $slot_arrivals {lindex $entry 0}]]
  set band [expr {0.05 * 941.0}]
  set outside [llength [lmap entry $slot_arrivals {
    expr {abs([lindex $entry 0] - $slot_mean) > $band ? 1 : [continue]}
  }]]
  puts $report [format "output slot registers: %d, clock arrival %.1f (%s) to %.1f (%s) ps, mean %.1f ps, %d beyond %.2f ps of the mean" \
    [llength $slot_arrivals] {*}[lindex $slot_arrivals 0] {*}[lindex $slot_arrivals end] $slot_mean $outside $band]
} else {
  puts $report "output slot registers: none found"
}
close $report
set paths $::env(REPORTS_DIR)/eco_${step}_paths_$corner.rpt
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $paths
report_check_types -max_slew -max_capacitance -violators >> $paths
