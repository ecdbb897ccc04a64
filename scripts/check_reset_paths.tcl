# Fan-out of the reset pins against the domains that each reset may reach, on a gate netlist or a layout

proc fault {message} {
  puts "FAULT $message"
  if {[info exists ::env(REPORT_TABLE)]} {
    set table [open $::env(REPORT_TABLE) a]
    puts $table "FAULT $message"
    close $table
  }
  exit 1
}

foreach variable {PLATFORM_DIR REPORT_VTS REPORT_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fault "$variable is not set"
  }
}
set inputs {}
foreach variable {REPORT_NETLIST REPORT_DEF} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![file readable $::env($variable)]} {
      fault "$variable: no file $::env($variable)"
    }
    lappend inputs $variable
  }
}
if {[llength $inputs] != 1} {
  fault "give exactly one of REPORT_NETLIST and REPORT_DEF"
}
file delete $::env(REPORT_TABLE)
set platform $::env(PLATFORM_DIR)
set macros [expr {[info exists ::env(REPORT_MACROS)] ? $::env(REPORT_MACROS) : {}}]
set start [clock seconds]

# Libraries and design
# Only the cells' arcs matter here, and they are the same at every corner.
foreach vt $::env(REPORT_VTS) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(REPORT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$inputs eq "REPORT_NETLIST"} {
  set design $::env(REPORT_NETLIST)
  if {[catch {read_verilog $design; link_design asity_nto} message]} {
    fault "cannot read $design: $message"
  }
} else {
  set design $::env(REPORT_DEF)
  if {[catch {read_def $design} message]} {
    fault "cannot read $design: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fault "no design in $design"
}

# Rules
# Each row gives a reset pin, the synchronizer flop whose set or clear the path passes last, the kind and
# domain of the endpoint, a pattern of endpoint names, the rule's name and its reason. The first row that
# matches an endpoint allows it, and a path that passes no synchronizer matches none.
set rules {
  {core_rst_n u_clocks/u_core_reset/u_stage1 register core_clk u_clocks/u_core_reset/u_stage2/D core-sync
   "First stage of the core synchronizer into its second."}
  {core_rst_n u_clocks/u_core_reset/u_stage2 register core_clk * core
   "The core synchronizer resets every core_clk register, the cfg_clk divider included."}
  {core_rst_n u_clocks/u_core_reset/u_stage2 macro core_clk * core-memory
   "Memory enables and addresses of the core domain take the synchronized core reset as its registers do."}
  {core_rst_n u_clocks/u_core_port_reset/u_stage1 register core_clk u_clocks/u_core_port_reset/u_stage2/D
   core-port-sync "First stage of the core port synchronizer into its second."}
  {core_rst_n u_clocks/u_core_port_reset/u_stage2 port core_clk * core-ports
   "The core port synchronizer gates the core readies and valids, so they fall with the pin."}
  {core_rst_n u_clocks/u_cfg_reset/u_stage1 register cfg_clk u_clocks/u_cfg_reset/u_stage2/D core-cfg-sync
   "cfg_clk stops in a core reset, so the cfg synchronizer takes the core reset as well."}
  {core_rst_n u_clocks/u_cfg_reset/u_stage2 register cfg_clk * core-cfg
   "The cfg side is reset with the core, through the cfg synchronizer."}
  {core_rst_n u_clocks/u_cfg_reset/u_stage2 port cfg_clk * core-cfg-ports
   "The cfg ports are gated by the cfg synchronizer, which the core reset also asserts."}
  {core_rst_n u_clocks/u_cfg_reset/u_stage2 register core_clk u_csr/u_cfg_reset_core/stage1_q*/D core-cfg-core
   "The cfg reset that a core reset asserts enters the core side through the same synchronizer."}
  {net_rst_n u_clocks/u_net_reset/u_stage1 register net_clk u_clocks/u_net_reset/u_stage2/D net-sync
   "First stage of the net synchronizer into its second."}
  {net_rst_n u_clocks/u_net_reset/u_stage2 register net_clk * net
   "The net synchronizer resets every net_clk register."}
  {net_rst_n u_clocks/u_net_reset/u_stage2 macro net_clk * net-memory
   "Memory enables and addresses of the net domain take the synchronized net reset as its registers do."}
  {net_rst_n u_clocks/u_net_reset/u_stage2 port net_clk * net-ports
   "The net readies and valids are gated by the net synchronizer."}
  {cfg_rst_n u_clocks/u_cfg_reset/u_stage1 register cfg_clk u_clocks/u_cfg_reset/u_stage2/D cfg-sync
   "First stage of the cfg synchronizer into its second."}
  {cfg_rst_n u_clocks/u_cfg_reset/u_stage2 register cfg_clk * cfg
   "The cfg synchronizer resets the register block's cfg_clk side."}
  {cfg_rst_n u_clocks/u_cfg_reset/u_stage2 port cfg_clk * cfg-ports
   "The csr_* handshakes are gated by the cfg synchronizer."}
  {cfg_rst_n u_clocks/u_cfg_reset/u_stage2 register core_clk u_csr/u_cfg_reset_core/stage1_q*/D cfg-core
   "The core side sees the cfg reset only through this core_clk synchronizer."}
}

# Port domains
set port_domains {
  host_* core_clk
  cfg_phase core_clk
  net_* net_clk
  csr_* cfg_clk
  scan_out scan_clk
}

# Arcs of each cell, from its Liberty model
# Inputs pass on through combinational and set or clear arcs. A pin with a setup check is an endpoint
# timed by that check's clock pin.
proc cell_model {master} {
  global models
  if {[dict exists $models $master]} {
    return [dict get $models $master]
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    fault "no Liberty model for cell $master"
  }
  set model [dict create through {} asynchronous {} checked {} clocks {} \
    buffer [expr {[$cell is_buffer] || [$cell is_inverter]}]]
  foreach arcset [$cell timing_arc_sets] {
    set from [[$arcset from] name]
    set to [[$arcset to] name]
    switch -- [$arcset role] {
      combinational - {tristate enable} - {tristate disable} {
        dict lappend model through $from $to
      }
      {Reg Set/Clr} {
        dict lappend model through $from $to
        dict set model asynchronous $from 1
      }
      setup - hold {
        dict set model checked $to $from
      }
      {Reg Clk to Q} - {Latch En to Q} {
        dict set model clocks $from 1
        dict set model clocks $to output
      }
    }
  }
  dict set models $master $model
  return $model
}
set models {}

# Instance names without the escapes of the netlist or layout (u_clocks\/cfg_div_q, stage1_q\[0\])
proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc iterm_name {iterm} {
  return "[inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Sources of a clock net
# The trace passes buffers, inverters and the scan clock muxes. A mux is an AO22 whose second inputs
# both come from scan_mode, and its first inputs carry the two clocks.
proc clock_sources {net visited} {
  if {$net eq "NULL"} {
    return [list unconnected]
  }
  if {[dict exists $visited [$net getName]]} {
    return [list "loop at [$net getName]"]
  }
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName]]
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return [list "undriven net [$net getName]"]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set model [cell_model $master]
  if {[dict get $model buffer]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [clock_sources [$iterm getNet] $visited]
      }
    }
  }
  if {[string match AO22x* $master]} {
    set selects [concat [clock_sources [[$inst findITerm A2] getNet] $visited] \
                   [clock_sources [[$inst findITerm B2] getNet] $visited]]
    if {$selects eq {scan_mode scan_mode}} {
      return [concat [clock_sources [[$inst findITerm A1] getNet] $visited] \
                [clock_sources [[$inst findITerm B1] getNet] $visited]]
    }
  }
  if {[dict exists $model clocks [[$driver getMTerm] getName]] && [string match u_clocks/cfg_div_q* [inst_name $inst]]} {
    return [list cfg_divider]
  }
  return [list "[inst_name $inst] ($master)"]
}

# Domain of a clock pin, by its net
proc clock_domain {iterm} {
  global domains
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fault "clock pin [iterm_name $iterm] is not connected"
  }
  set name [$net getName]
  if {![dict exists $domains $name]} {
    set functional {}
    set scan 0
    foreach source [clock_sources $net {}] {
      switch -- $source {
        core_clk - net_clk {
          lappend functional $source
        }
        cfg_divider {
          lappend functional cfg_clk
        }
        scan_clk {
          set scan 1
        }
        default {
          fault "clock pin [iterm_name $iterm] cannot be traced to a clock root: reaches $source"
        }
      }
    }
    set functional [lsort -unique $functional]
    if {[llength $functional] > 1} {
      fault "clock pin [iterm_name $iterm] has more than one root: $functional"
    } elseif {[llength $functional] == 1} {
      dict set domains $name $functional
    } elseif {$scan} {
      dict set domains $name scan_clk
    } else {
      fault "clock pin [iterm_name $iterm] reaches no clock root"
    }
  }
  return [dict get $domains $name]
}
set domains {}

# The divider's own clock must be core_clk
set dividers {}
foreach inst [$block getInsts] {
  if {[string match u_clocks/cfg_div_q* [inst_name $inst]]} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 1} {
  fault "found [llength $dividers] cfg_clk divider registers (u_clocks/cfg_div_q), not one"
}
set divider [lindex $dividers 0]
foreach pin [dict keys [dict get [cell_model [[$divider getMaster] getName]] clocks]] {
  set iterm [$divider findITerm $pin]
  if {[$iterm isInputSignal] && [clock_domain $iterm] ne "core_clk"} {
    fault "the cfg_clk divider [inst_name $divider] is clocked by [clock_domain $iterm], not core_clk"
  }
}

# Fan-out of one reset pin, as a list of {through kind domain endpoint}, where through is the last
# asynchronous pin's flop, and the list of asynchronous pins passed
proc reset_fanout {port} {
  global port_domains
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "no reset pin $port"
  }
  set endpoints {}
  set passed {}
  set queue [list [list [$bterm getNet] direct]]
  set visited [dict create [list [[$bterm getNet] getName] direct] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net through
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set model [cell_model [$master getName]]
      if {[$master isBlock]} {
        if {[dict exists $model checked $pin]} {
          set domain [clock_domain [$inst findITerm [dict get $model checked $pin]]]
        } else {
          set domain unchecked
        }
        lappend endpoints [list $through macro $domain [iterm_name $iterm]]
      } elseif {[dict exists $model through $pin]} {
        set next_through $through
        if {[dict exists $model asynchronous $pin]} {
          dict set passed [iterm_name $iterm] 1
          set next_through [inst_name $inst]
        }
        foreach output [lsort -unique [dict get $model through $pin]] {
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL" && ![dict exists $visited [list [$next getName] $next_through]]} {
            dict set visited [list [$next getName] $next_through] 1
            lappend queue [list $next $next_through]
          }
        }
      } elseif {[dict exists $model checked $pin]} {
        set domain [clock_domain [$inst findITerm [dict get $model checked $pin]]]
        lappend endpoints [list $through register $domain [iterm_name $iterm]]
      } elseif {[dict exists $model clocks $pin]} {
        lappend endpoints [list $through clock-pin [clock_domain $iterm] [iterm_name $iterm]]
      } else {
        lappend endpoints [list $through unmodelled none [iterm_name $iterm]]
      }
    }
    foreach output [$net getBTerms] {
      if {[$output getIoType] ne "OUTPUT"} {
        continue
      }
      set domain none
      foreach {pattern port_domain} $port_domains {
        if {[string match $pattern [$output getName]]} {
          set domain $port_domain
          break
        }
      }
      lappend endpoints [list $through port $domain [$output getName]]
    }
  }
  return [list $endpoints [dict keys $passed]]
}

# Trace and judge
# Ports and memory pins are few, so the log names them.
set counts {}
set faults {}
foreach port {core_rst_n net_rst_n cfg_rst_n} {
  lassign [reset_fanout $port] endpoints passed
  if {[llength $endpoints] == 0} {
    fault "$port reaches no endpoint"
  }
  puts "$port passes the asynchronous pins [lsort $passed]"
  foreach endpoint [lsort -unique $endpoints] {
    lassign $endpoint through kind domain name
    if {$kind ne "register"} {
      puts "$port reaches $kind $name ($domain) through $through"
    }
    set allowed none
    foreach rule $rules {
      lassign $rule rule_port rule_through rule_kind rule_domain pattern rule_name
      if {$rule_port eq $port && $rule_through eq $through && $rule_kind eq $kind && $rule_domain eq $domain
          && [string match $pattern $name]} {
        set allowed $rule_name
        break
      }
    }
    set key [list $port $through $kind $domain $allowed]
    dict incr counts $key
    if {$allowed eq "none"} {
      dict lappend faults $key "$port reaches $kind $name in domain $domain through $through, which no rule allows"
    }
  }
}

# Table
set table [open $::env(REPORT_TABLE) w]
puts $table "Reset paths of [file tail $design]"
set row "%-11s %-35s %-10s %-9s %9s  %s"
puts $table [format $row pin through kind domain endpoints rule]
foreach key [lsort [dict keys $counts]] {
  lassign $key port through kind domain allowed
  puts $table [format $row $port $through $kind $domain [dict get $counts $key] $allowed]
}
puts $table ""
foreach rule $rules {
  lassign $rule rule_port rule_through rule_kind rule_domain pattern rule_name reason
  puts $table [format "%-15s %s" $rule_name $reason]
}
close $table
set table [open $::env(REPORT_TABLE)]
puts -nonewline [read $table]
close $table
puts "Read and traced in [expr {[clock seconds] - $start}] s"

# Faults
# Twenty are listed, taken from each table row with no rule in turn so that every row is named, then
# their count.
if {[dict size $faults] > 0} {
  set listed {}
  set total 0
  dict for {key messages} $faults {
    incr total [llength $messages]
  }
  for {set index 0} {[llength $listed] < 20 && [llength $listed] < $total} {incr index} {
    foreach key [lsort [dict keys $faults]] {
      set message [lindex [dict get $faults $key] $index]
      if {$message ne "" && [llength $listed] < 20} {
        lappend listed $message
      }
    }
  }
  lappend listed "$total endpoints in all break the reset rules"
  set table [open $::env(REPORT_TABLE) a]
  foreach message $listed {
    puts "FAULT $message"
    puts $table "FAULT $message"
  }
  close $table
  exit 1
}
puts "Reset paths pass"
