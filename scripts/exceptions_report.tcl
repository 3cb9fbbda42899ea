# Endpoints that each timing exception covers, by class, in each mode

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set database [setting CHECK_DB build/flow/results/asap7/rme/base/6_final.odb]
set spef [setting CHECK_SPEF build/signoff/rme/parasitics/SS.spef]
set work [file normalize [setting CHECK_WORK build/checks/exceptions]]
set modes {}
foreach mode {func shift capture} {
  lappend modes $mode [setting CHECK_SDC_[string toupper $mode] constraints/$mode.sdc]
}

# Endpoint classes
#
# Each class names the endpoints it holds and the startpoints that may reach
# them within an exception's -from. Names are full pin names, with the
# register's cell suffix ($_DFF_P_ and so on) before the pin.
set bit {(\[[0-9]+\])?}
set flop {\$_[A-Z0-9_]+_}
set classes [dict create]
proc class {name label endpoint source} {
  dict set ::classes $name [list $label $endpoint $source]
}

# Endpoints are matched as "KIND NAME", where KIND is port, pin, or blocked
# for a gate input whose every arc on is cut by a constant. An @ in a source
# pattern stands for the endpoint's own head, or any head where the name has
# none. An exception without -from takes every startpoint in its scope.

# Core to head
class level_to_head "level synchronizer first stages (fence request, head confirmation)" \
  "pin u_head\[0-3\]\\.(u_fence\\.u_req_sync|u_confirm_sync)\\.stage0$bit$flop/D" \
  "u_leases\\.(channel$bit\\.request|confirm_r)$bit$flop/CLK"
class gray_to_head "Gray pointer synchronizer first stages (notice queue write, acknowledgment FIFO read)" \
  "pin u_head\[0-3\]\\.(u_notice_queue\\.u_write_ptr_sync|u_ack_fifo\\.u_read_ptr_sync)\\.stage0$bit$flop/D" \
  "u_head@\\.(u_notice_queue\\.write_gray$bit|u_ack_fifo\\.read_gray$bit|u_ack_fifo\\.read_pointer\\\[2\\\])$flop/CLK"
class time_code "Gray time code synchronizer first stages" \
  "pin u_head\[0-3\]\\.u_time_rx\\.u_time_sync\\.stage0$bit$flop/D" \
  "u_time\\.gray$bit$flop/CLK"
class fence_index "fence indexes, loaded on the synchronized request" \
  "pin u_head\[0-3\]\\.u_fence\\.held_index$bit$flop/D" \
  "u_leases\\.channel$bit\\.index$bit$flop/CLK"
class static_config "lookup and time registers and lease-table read pins behind EXTENT_SHIFT, GUARD and the head window" \
  "pin u_head\[0-3\]\\.(u_lookup\\.(stage2_offset|stage4_address|stage2_fenced|stage2_outside)|u_time_rx\\.(low_sum|time_guard_sum))$bit$flop/D|pin u_head\[0-3\]\\.u_lookup\\.u_lease_copy\\.u_macro/(raddr_in$bit|ren_in)" \
  "u_config\\.(extent_shift_r|guard_r|window\\\[@\\\]\\.base)$bit$flop/CLK"
class core_reset_in_head "core reset synchronizer in the head, from rst_core_n" \
  "pin u_head\[0-3\]\\.u_rst_sync_core_in_head\\.rst_sync_stage\[01\]$flop/RESETN" \
  "rst_core_n"

# Head to core
class level_to_core "level synchronizer first stages (fence acknowledgment)" \
  "pin u_head\[0-3\]\\.u_fence\\.u_ack_sync\\.stage0$bit$flop/D" \
  "u_head@\\.u_fence\\.acknowledge$bit$flop/CLK"
class gray_to_core "Gray pointer synchronizer first stages (notice queue release, acknowledgment FIFO write)" \
  "pin u_head\[0-3\]\\.(u_notice_queue\\.u_release_ptr_sync|u_ack_fifo\\.u_write_ptr_sync)\\.stage0$bit$flop/D" \
  "u_head@\\.(u_notice_queue\\.release_gray$bit|u_notice_queue\\.release_pointer\\\[6\\\]|u_ack_fifo\\.write_gray$bit|u_ack_fifo\\.write_pointer\\\[2\\\])$flop/CLK"
class ack_words "acknowledgment FIFO words, read behind the synchronized write pointer" \
  "pin u_head\[0-3\]\\.u_ack_fifo\\.tag$bit$flop/D" \
  "u_head@\\.u_ack_fifo\\.entry$bit$bit$flop/CLK"
class head_reset_in_core "head reset synchronizer in the core, from the head's reset pin" \
  "pin u_head\[0-3\]\\.u_rst_sync_head_in_core\\.rst_sync_stage\[01\]$flop/RESETN" \
  "rst_h@_n"

# Reset pins
class reset_synchronizers "reset synchronizer flops, each from its own reset pin" \
  "pin (u_rst_core|u_head\[0-3\]\\.u_rst_sync_core_in_head)\\.rst_sync_stage\[01\]$flop/RESETN" \
  "rst_core_n"
class head_reset_synchronizers "head reset synchronizer flops, each from its head's reset pin" \
  "pin u_head\[0-3\]\\.u_rst_sync_head(_in_core)?\\.rst_sync_stage\[01\]$flop/RESETN" \
  "rst_h@_n"
class reset_bypass "test-mode reset bypass gates, held off by test_mode = 0" \
  "blocked \\S+" \
  "rst_(core|h\[0-3\])_n"
class core_registers "core registers, reset through the bypass" \
  "pin u_(config|cmd|time|copy|owner|seq|leases)\\.\\S*$flop/D" \
  "rst_core_n"
class head_registers "head registers, reset by the head or the core through the bypass" \
  "pin u_head\[0-3\]\\.\\S*$flop/D" \
  "rst_core_n|rst_h@_n"
class head_state_in_core "core registers that follow a head's reset (lease head_up, slot tag_wait)" \
  "pin u_(leases\\.head_up_r|seq\\.slots$bit\\.u_slot\\.tag_wait)$bit$flop/D" \
  "rst_core_n|rst_h\[0-3\]_n"
class gate_enables "clock-gate enables, reset through the bypass" \
  "pin u_\\S+\\.u_(gate_\\w+|\\w+_gate)\\.u_cell(_\[0-9\]+)?/ENA" \
  "rst_core_n|rst_h@_n"
class lease_read_enable "lease-table read enables, from the head's reset" \
  "pin u_head\[0-3\]\\.u_lookup\\.u_lease_copy\\.u_macro/ren_in" \
  "rst_h@_n"
class core_handshake_outputs "command and memory port valid and ready outputs, forced low in reset" \
  "port (cmd_in_ready|cmd_out_valid|m_axi_(arvalid|awvalid|wvalid|bready|rready))" \
  "rst_core_n"
class head_handshake_outputs "head port valid and ready outputs, forced low in reset" \
  "port h\[0-3\]_(rsp_valid|rvk_valid|ack_ready)" \
  "rst_core_n|rst_h@_n"
class response_outputs "lookup response data, forced low in the head's reset" \
  "port h\[0-3\]_rsp_data$bit" \
  "rst_h@_n"

# Registers without a scan input, in capture
class synchronizer_stages "synchronizer stages, loaded by no pattern and unloaded through no chain" \
  "pin u_head\[0-3\]\\.(u_time_rx\\.u_time_sync|u_fence\\.u_(req|ack)_sync|u_notice_queue\\.u_(write|release)_ptr_sync|u_ack_fifo\\.u_(write|read)_ptr_sync|u_confirm_sync)\\.(stage\[01\]|third\\.stage2)$bit$flop/D" \
  "\\S+"
class reset_synchronizer_stages "reset synchronizer stages, loaded by no pattern and unloaded through no chain" \
  "pin (u_rst_core|u_head\[0-3\]\\.u_rst_sync_(core_in_head|head|head_in_core))\\.rst_sync_stage\[01\]$flop/(D|RESETN)" \
  "\\S+"

# Exceptions and the classes that each may cover, by the statement's file and text
set declared [dict create]
proc declare {file text allowed} {
  dict set ::declared "$file: [regsub -all {\s+} $text { }]" $allowed
}

declare crossings.sdc {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_h$head]} \
  {level_to_head gray_to_head time_code fence_index static_config core_reset_in_head}
declare crossings.sdc {set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_h$head]} \
  {level_to_head gray_to_head time_code fence_index static_config core_reset_in_head}
declare crossings.sdc {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_h$head] -to [get_clocks clk_core]} \
  {level_to_core gray_to_core ack_words head_reset_in_core}
declare crossings.sdc {set_false_path -hold -from [get_clocks clk_h$head] -to [get_clocks clk_core]} \
  {level_to_core gray_to_core ack_words head_reset_in_core}
declare crossings.sdc {set_max_delay $core_period -ignore_clock_latency -from $resets} \
  {reset_synchronizers head_reset_synchronizers reset_bypass}
declare crossings.sdc {set_false_path -hold -from $resets} \
  {reset_synchronizers head_reset_synchronizers reset_bypass}
declare shift.sdc {set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $head_registers} \
  {level_to_head gray_to_head time_code fence_index static_config}
declare shift.sdc {set_false_path -hold -from $core_registers -to $head_registers} \
  {level_to_head gray_to_head time_code fence_index static_config}
declare shift.sdc {set_max_delay $core_period -ignore_clock_latency -from $head_registers -to $core_registers} \
  {level_to_core gray_to_core ack_words}
declare shift.sdc {set_false_path -hold -from $head_registers -to $core_registers} \
  {level_to_core gray_to_core ack_words}
declare shift.sdc {set_max_delay $scan_period -ignore_clock_latency -from $resets} \
  {reset_synchronizers head_reset_synchronizers core_registers head_state_in_core head_registers gate_enables lease_read_enable core_handshake_outputs head_handshake_outputs response_outputs}
declare shift.sdc {set_false_path -hold -from $resets} \
  {reset_synchronizers head_reset_synchronizers core_registers head_state_in_core head_registers gate_enables lease_read_enable core_handshake_outputs head_handshake_outputs response_outputs}
declare capture.sdc {set_max_delay $scan_period -ignore_clock_latency -from $resets} \
  {reset_synchronizers head_reset_synchronizers core_registers head_state_in_core head_registers gate_enables lease_read_enable core_handshake_outputs head_handshake_outputs response_outputs}
declare capture.sdc {set_false_path -hold -from $resets} \
  {reset_synchronizers head_reset_synchronizers core_registers head_state_in_core head_registers gate_enables lease_read_enable core_handshake_outputs head_handshake_outputs response_outputs}
declare capture.sdc {set_false_path -hold -to $outside} \
  {synchronizer_stages reset_synchronizer_stages}

# One mode, in a session of its own
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc output
  set lib $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $lib/$file
    }
  }
  foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $lib/$memory.lib
  }
  read_db $database
  read_spef $spef

  # Exceptions as the constraints set them
  #
  # Each path exception is recorded with its statement and the objects it
  # names. False paths are held back until every exception's paths have been
  # found, because the paths that they cut can no longer be reported.
  set ::recorded {}
  set ::held_back {}
  set ::input_clocks [dict create]
  proc name_of {object} {
    return [expr {[regexp {^_[0-9a-f]+_p_\w+$} $object] ? [get_full_name $object] : $object}]
  }
  proc record {command args} {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [file tail [dict get $frame file]] : "?"}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    set text [expr {[dict exists $frame cmd] ? [regsub -all {\s+} [dict get $frame cmd] { }] : $command}]
    if {$command eq "set_input_delay"} {
      set clock ""
      for {set index 0} {$index < [llength $args]} {incr index} {
        if {[lindex $args $index] eq "-clock"} {
          set clock [name_of [lindex $args [incr index]]]
        }
      }
      foreach port [lindex $args end] {
        dict lappend ::input_clocks [name_of $port] $clock
      }
    } else {
      lappend ::recorded [list $command "$file: $text" $file:$line $args]
    }
    set call [linsert $args 0 ::original_$command]
    if {$command eq "set_false_path"} {
      lappend ::held_back $call
      return
    }
    uplevel 1 $call
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_input_delay} {
    rename $command ::original_$command
    interp alias {} $command {} record $command
  }
  set ::clock_tree_built 1
  puts "SESSION SDC BEGIN"
  if {[catch {uplevel #0 [list source $sdc]} error]} {
    puts "SESSION STOP its constraints cannot be read: $error"
    exit 1
  }
  puts "SESSION SDC END"
  set_propagated_clock [all_clocks]

  # OpenSTA passes no edge through a clock gate whose test enable is held at 1,
  # which leaves the gated registers unclocked in shift, so scan_en is freed
  # there as in the clock report.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Startpoints within an exception's -from: clocks, ports, instances or pins,
  # or any startpoint where the exception has no -from
  proc in_scope {start scope} {
    lassign $scope clocks ports cells pins from
    if {!$from} {
      return 1
    }
    set name [get_full_name $start]
    if {[string match *_p_Port $start] || [$start is_top_level_port]} {
      if {[dict exists $ports $name]} {
        return 1
      }
      if {[dict exists $::input_clocks $name]} {
        foreach clock [dict get $::input_clocks $name] {
          if {[dict exists $clocks $clock]} {
            return 1
          }
        }
      }
      return 0
    }
    if {[dict exists $pins $name] || [dict exists $cells [get_full_name [get_cells -of_objects $start]]]} {
      return 1
    }
    foreach clock [get_property $start clocks] {
      if {[dict exists $clocks [get_full_name $clock]]} {
        return 1
      }
    }
    return 0
  }

  # Kind of endpoint: a port, a pin whose every arc on is cut by a
  # constant (where a path of a set_max_delay without -to ends), or a pin
  proc endpoint_kind {pin} {
    if {[string match *_p_Port $pin] || [$pin is_top_level_port]} {
      return port
    }
    set edges 0
    set cut 0
    foreach vertex [$pin vertices] {
      set iterator [$vertex out_edge_iterator]
      while {[$iterator has_next]} {
        set edge [$iterator next]
        incr edges
        if {[$edge is_disabled_constant]} {
          incr cut
        }
      }
      $iterator finish
    }
    return [expr {$edges > 0 && $cut == $edges ? "blocked" : "pin"}]
  }

  set table [open $output w]
  set ::starts [dict create]
  set index 0
  foreach entry $::recorded {
    lassign $entry command key where arguments
    incr index

    # Options: what the exception names, and which checks it changes
    set query {}
    set scope [list [dict create] [dict create] [dict create] [dict create] 0]
    set sides {max min}
    set unknown {}
    set value_taken 0
    for {set position 0} {$position < [llength $arguments]} {incr position} {
      set word [lindex $arguments $position]
      switch -- $word {
        -from - -to - -through {
          set objects [lindex $arguments [incr position]]
          lappend query $word $objects
          if {$word eq "-from"} {
            lset scope 4 1
            foreach object $objects {
              regexp {_p_(\w+)$} $object -> type
              set slot [lsearch -exact {Clock Port Instance Pin} $type]
              if {$slot < 0} {
                lappend unknown "-from object of type $type"
                continue
              }
              set names [lindex $scope $slot]
              dict set names [get_full_name $object] 1
              lset scope $slot $names
            }
          }
        }
        -setup {
          set sides {max}
        }
        -hold {
          set sides {min}
        }
        -ignore_clock_latency - -end - -start {}
        default {
          if {!$value_taken && [string is double -strict $word]} {
            set value_taken 1
          } else {
            lappend unknown $word
          }
        }
      }
    }
    if {$command eq "set_max_delay"} {
      set sides {max}
    } elseif {$command eq "set_min_delay"} {
      set sides {min}
    } elseif {$command eq "set_multicycle_path" && $sides eq {max min}} {
      set sides {max}
    }
    if {$command eq "set_clock_groups" || [llength $unknown] > 0} {
      set options [expr {[llength $unknown] > 0 ? " with [join $unknown { }]" : ""}]
      puts "SESSION UNREAD $where: $command$options is of a kind that this report does not count"
      continue
    }

    foreach side $sides {
      set paths [find_timing_paths -path_delay $side {*}$query \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set endpoints [dict create]
      foreach path_end $paths {
        dict set endpoints [get_full_name [$path_end pin]] [$path_end pin]
      }
      set counts [dict create]
      dict for {name pin} $endpoints {
        if {![dict exists $::starts $name]} {
          dict set ::starts $name [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
        }
        set sources {}
        foreach start [dict get $::starts $name] {
          if {[in_scope $start $scope]} {
            lappend sources [get_full_name $start]
          }
        }
        set sources [lsort -unique $sources]

        # The first allowed class that holds the endpoint and all its sources.
        # An @ in a source pattern stands for the endpoint's own head.
        set kind [endpoint_kind $pin]
        set head {[0-3]}
        regexp {^(?:u_head|h)([0-3])[._]} $name -> head
        set found ""
        set stray ""
        foreach class [expr {[dict exists $::declared $key] ? [dict get $::declared $key] : {}}] {
          lassign [dict get $::classes $class] label endpoint_pattern source_pattern
          if {![regexp "^(?:$endpoint_pattern)\$" "$kind $name"]} continue
          set source_pattern [string map [list @ $head] $source_pattern]
          set outside [lsearch -all -inline -not -regexp $sources "^(?:$source_pattern)\$"]
          if {[llength $outside] == 0} {
            set found $class
            break
          }
          set stray [lindex $outside 0]
        }
        if {$found eq ""} {
          set found "-"
        }
        dict incr counts $found
        puts $table [join [list $mode $index $where $side "$kind $name" $found [llength $sources] $stray [join $sources { }]] "\t"]
      }
      puts "SESSION EXCEPTION $index $side [dict size $endpoints] [list $where] [list $key] [list $counts]"
    }
  }
  close $table

  # Each held-back false path must cut what it covers
  foreach call $::held_back {
    eval $call
  }
  set index 0
  foreach entry $::recorded {
    lassign $entry command key where arguments
    incr index
    if {$command ne "set_false_path"} continue
    set query {}
    set sides {max min}
    for {set position 0} {$position < [llength $arguments]} {incr position} {
      set word [lindex $arguments $position]
      if {$word in {-from -to -through}} {
        lappend query $word [lindex $arguments [incr position]]
      } elseif {$word eq "-setup"} {
        set sides {max}
      } elseif {$word eq "-hold"} {
        set sides {min}
      }
    }
    foreach side $sides {
      set left [llength [find_timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1]]
      puts "SESSION CUT $index $side $left"
    }
  }
  puts "SESSION DONE"
  exit 0
}

# Sessions
if {![file exists $database] || ![file exists $spef]} {
  puts "EXCEPTIONS REPORT FAIL no database ($database) or no parasitics ($spef)"
  exit 1
}
set ::env(CHECK_DB) [file normalize $database]
set ::env(CHECK_SPEF) [file normalize $spef]
file mkdir $work
set failures {}
set rows {}
set seen [dict create]

# At most two sessions at a time, sharing CHECK_THREADS between them. Each
# session's output is copied to its log as it comes, so that the event loop
# never waits on one session while another ends.
set script [file normalize [info script]]
set jobs [expr {min(2, max(1, int([setting CHECK_JOBS 2])))}]
set threads [expr {max(1, min(4, int([setting CHECK_THREADS 4])) / $jobs)}]
set timeout [setting CHECK_TIMEOUT_MINUTES 60]
set pending {}
foreach {mode sdc} $modes {
  if {![file isfile $sdc] || ![file readable $sdc]} {
    lappend failures "$mode: its constraints cannot be read at $sdc"
    continue
  }
  lappend pending $mode $sdc
}
set running [dict create]
set started {}

proc start {mode sdc} {
  set log [open $::work/$mode.log w]
  file delete $::work/$mode.tsv
  set ::env(CHECK_SESSION) [list $mode [file normalize $sdc] $::work/$mode.tsv]
  set channel [open |[list openroad -exit -no_init -threads $::threads $::script 2>@1] r]
  unset ::env(CHECK_SESSION)
  fconfigure $channel -blocking 0
  set timer [after [expr {int($::timeout * 60000)}] [list expire $mode $channel]]
  fileevent $channel readable [list drain $mode $channel $log $timer]
  dict set ::running $mode $channel
  lappend ::started $mode
}

proc drain {mode channel log timer} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  after cancel $timer
  close $log
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend ::failures "session $mode stopped, see $::work/$mode.log"
  }
  dict unset ::running $mode
  set ::changed 1
}

proc expire {mode channel} {
  lappend ::failures "session $mode ran past $::timeout minutes and was stopped"
  catch {exec kill {*}[pid $channel]}
}

while {[llength $pending] > 0 || [dict size $running] > 0} {
  while {[llength $pending] > 0 && [dict size $running] < $jobs} {
    start {*}[lrange $pending 0 1]
    set pending [lrange $pending 2 end]
  }
  vwait ::changed
}

# Session results, and any warning while a mode's constraints were read
foreach mode $started {
  set log $work/$mode.log
  set done 0
  set reading 0
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {$line eq "SESSION SDC BEGIN"} {
      set reading 1
    } elseif {$line eq "SESSION SDC END"} {
      set reading 0
    } elseif {$reading && [regexp {^\[(WARNING|ERROR) } $line]} {
      lappend failures "$mode: reading its constraints gave $line"
    } elseif {[regexp {^SESSION EXCEPTION (\S+) (\S+) (\S+) (.*)$} $line -> index side count rest]} {
      lassign $rest where key counts
      lappend rows [list $mode $index $side $count $where $key $counts]
      dict set seen $key 1
      if {![dict exists $declared $key]} {
        lappend failures "$mode $where: no classes are declared for this exception"
      }
      if {[dict exists $counts -]} {
        lappend failures "$mode $where ($side): [dict get $counts -] endpoints outside the declared classes, see $work/$mode.tsv"
      }
    } elseif {[regexp {^SESSION CUT (\S+) (\S+) (\S+)$} $line -> index side left]} {
      if {$left != 0} {
        lappend failures "$mode exception $index: paths remain after its false path ($side)"
      }
    } elseif {[regexp {^SESSION UNREAD (.*)$} $line -> detail]} {
      lappend failures "$mode $detail"
    } elseif {[regexp {^SESSION STOP (.*)$} $line -> detail]} {
      lappend failures "$mode: $detail"
    } elseif {$line eq "SESSION DONE"} {
      set done 1
    }
  }
  close $file
  if {!$done} {
    lappend failures "session $mode did not finish, see $log"
  }
}
set distinct [dict create]
foreach mode $started {
  if {![file exists $work/$mode.tsv]} continue
  set file [open $work/$mode.tsv]
  set shown 0
  set endpoints [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] row_mode index where side endpoint class count stray sources
    dict set endpoints $endpoint 1
    if {$stray eq ""} {
      set stray [lindex $sources 0]
    }
    if {$class eq "-" && $shown < 5} {
      lappend failures "$mode $where ($side): $endpoint, reached from [expr {$stray eq "" ? "no startpoint in scope" : $stray}], is in no declared class"
      incr shown
    }
  }
  close $file
  dict set distinct $mode [dict size $endpoints]
}
dict for {key allowed} $declared {
  if {![dict exists $seen $key]} {
    lappend failures "declared but not in the constraints: $key"
  }
}

# Tables: each statement with its endpoints per loop pass, then its classes
set total 0
set passes [dict create]
set classes_found [dict create]
foreach row $rows {
  lassign $row mode index side count where key counts
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  dict lappend passes [list $mode $where $check $key] $count
  dict for {class number} $counts {
    dict incr classes_found [list $mode $where $check $class] $number
  }
  incr total $count
}
puts "Exceptions of $database with the parasitics of $spef, by scripts/exceptions_report.tcl"
foreach {mode sdc} $modes {
  puts ""
  if {[dict exists $distinct $mode]} {
    puts "Mode $mode ($sdc), [dict get $distinct $mode] endpoints under an exception"
  } else {
    puts "Mode $mode ($sdc), not timed"
  }
  dict for {entry counts} $passes {
    lassign $entry entry_mode where check key
    if {$entry_mode ne $mode} continue
    set sum [tcl::mathop::+ {*}$counts]
    puts [format "  %-18s %-5s %6d endpoints (%s)  %s" $where $check $sum [join $counts " + "] [regsub {^\S+ } $key {}]]
    foreach class [concat [expr {[dict exists $declared $key] ? [dict get $declared $key] : {}}] -] {
      set found [list $mode $where $check $class]
      if {![dict exists $classes_found $found]} continue
      set label [expr {$class eq "-" ? "outside every declared class" : [lindex [dict get $classes $class] 0]}]
      puts [format "  %-18s %-5s %6d   %s" "" "" [dict get $classes_found $found] $label]
    }
  }
}
puts ""
puts "Endpoints counted over every exception, loop pass and mode: $total"

foreach failure $failures {
  puts "miss: $failure"
}
if {[llength $failures] > 0} {
  puts "EXCEPTIONS REPORT FAIL"
  exit 1
}
puts "EXCEPTIONS REPORT PASS"
