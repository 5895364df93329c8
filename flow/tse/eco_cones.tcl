source flow/common/read_design.tcl
source flow/tse/load.tcl
source flow/common/scan.tcl
package require md5

read_top_lefs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set module $::env(ECO_MODULE)

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC_)} [$master getName]]}]
}

proc in_module {inst} {
  global module
  return [string match $module/* [$inst getName]]
}

proc module_logic {inst} {
  return [expr {[in_module $inst] && ![is_register $inst]}]
}

# A source of the module's logic goes by a name that the routed database
# shares: a net that crosses the module's boundary by its name in the top
# module, and a net inside it by the register, clock gate or macro pin that
# drives it. The names of other units' logic cells differ from one
# synthesis to the next.
proc source_name {net} {
  global module
  if {![string match $module/* [$net getName]]} {
    return [list net [$net getName]]
  }
  set driver [scan_cell_driver $net]
  if {$driver ne "NULL"} {
    return [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
  error "net [$net getName] has no driver"
}

# each combinational cell's output functions, from the kit's Liberty
proc read_functions {} {
  global functions
  foreach lib [cell_liberty slow] {
    set channel [open $lib]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin \((\S+)\)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*function : "(.*)";} $line -> text]} {
        dict set functions $cell $pin $text
      }
    }
    close $channel
  }
}

# A Liberty function as a Tcl expression on words of patterns; the kit's
# functions use only !, * and + on pin names.
proc word_expression {text} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $text] {
    switch -regexp -- $token {
      {^[A-Za-z_]} { append expression "\$value($token)" }
      {^!$} { append expression "~" }
      {^\*$} { append expression " & " }
      {^\+$} { append expression " | " }
      {^[()]$} { append expression $token }
      default { error "function $text is beyond the forms that the stage reads" }
    }
  }
  return $expression
}

# Every net's value over pattern words: a source takes pseudo-random words
# seeded by its name, and a cell of the module's logic computes its output
# from its inputs. Two endpoints whose words agree are taken as the same
# function; sign-off's equivalence check then proves the result.
set pattern_words 64
set word_mask [expr {(1 << 64) - 1}]

proc source_words {name} {
  global pattern_words
  set words {}
  for {set index 0} {$index < $pattern_words} {incr index} {
    lappend words [expr {"0x[string range [md5::md5 -hex "$name $index"] 0 15]"}]
  }
  return $words
}

proc cell_words {inst pin} {
  global functions word_mask pattern_words
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    return [lrepeat $pattern_words $word_mask]
  }
  if {[string match TIELO* $master]} {
    return [lrepeat $pattern_words 0]
  }
  if {![dict exists $functions $master $pin]} {
    error "$master has no function for $pin in the kit's Liberty"
  }
  set expression [word_expression [dict get $functions $master $pin]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [net_words [$iterm getNet]]
    }
  }
  set words {}
  for {set index 0} {$index < $pattern_words} {incr index} {
    dict for {name values} $inputs {
      set value($name) [lindex $values $index]
    }
    lappend words [expr "($expression) & $word_mask"]
  }
  return $words
}

proc net_words {net} {
  global words_of
  if {[info exists words_of($net)]} {
    return $words_of($net)
  }
  set driver [scan_cell_driver $net]
  if {$driver eq "NULL" || ![module_logic [$driver getInst]]} {
    set words_of($net) [source_words [source_name $net]]
  } else {
    set words_of($net) [cell_words [$driver getInst] [[$driver getMTerm] getName]]
  }
  return $words_of($net)
}

proc cone_key {net} {
  return [md5::md5 -hex [net_words $net]]
}

read_functions

# Endpoints: every input of the module's registers, clock gates and macros,
# and every net that its logic drives across its boundary.
set endpoints {}
foreach inst [$block getInsts] {
  if {![in_module $inst]} {
    continue
  }
  set register [is_register $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$register && [$iterm isInputSignal]} {
      dict set endpoints [list pin [$inst getName] [[$iterm getMTerm] getName]] $net
    } elseif {!$register && [$iterm isOutputSignal] && ![string match $module/* [$net getName]]} {
      dict set endpoints [list net [$net getName]] $net
    }
  }
}
if {![dict size $endpoints]} {
  error "no register or output of $module in [file tail $::env(NETLIST)]"
}

# every endpoint's function, and every net that the module's logic drives
set channel [open $::env(OUTPUT) w]
dict for {endpoint net} $endpoints {
  puts $channel [list endpoint $endpoint [cone_key $net]]
}
foreach inst [$block getInsts] {
  if {![module_logic $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      puts $channel [list logic [$net getName] [cone_key $net]]
    }
  }
}
close $channel
puts "[dict size $endpoints] endpoints of $module written to [file tail $::env(OUTPUT)]"

# With the cones of the frozen netlist given, the endpoints whose cone
# differs are the change, and their cones are written out for the ECO
# stage: the cells, the new nets between them, the sources that they read
# in the routed database and the endpoints that they drive.
if {![info exists ::env(BASE_CONES)]} {
  exit
}
set base {}
set frozen_logic {}
set channel [open $::env(BASE_CONES)]
foreach line [lsort [split [read $channel] "\n"]] {
  lassign $line kind name key
  if {$kind eq "endpoint"} {
    dict set base $name $key
  } elseif {$kind eq "logic" && ![dict exists $frozen_logic $key]} {
    dict set frozen_logic $key $name
  }
}
close $channel

set changed {}
dict for {endpoint net} $endpoints {
  if {![dict exists $base $endpoint]} {
    error "$endpoint is new; the stage changes logic between existing registers and ports only"
  }
  if {[dict get $base $endpoint] ne [cone_key $net]} {
    dict set changed $endpoint $net
  }
}
foreach endpoint [dict keys $base] {
  if {![dict exists $endpoints $endpoint]} {
    error "$endpoint is gone; the stage changes logic between existing registers and ports only"
  }
}
if {![dict size $changed]} {
  error "the patched netlist's cones of $module equal the frozen ones"
}

# The cone stops at a net whose function the frozen netlist's logic already
# computes, which the routed database still holds under that name.
proc collect_cone {net} {
  global cone_cells sources frozen_logic
  set driver [scan_cell_driver $net]
  if {$driver eq "NULL" || ![module_logic [$driver getInst]]} {
    dict set sources [$net getName] [source_name $net]
    return
  }
  if {[dict exists $frozen_logic [cone_key $net]]} {
    dict set sources [$net getName] [list net [dict get $frozen_logic [cone_key $net]]]
    return
  }
  set inst [$driver getInst]
  if {[dict exists $cone_cells [$inst getName]]} {
    return
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$pin_net eq "NULL" ? "" : [$pin_net getName]}]
    }
  }
  dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      collect_cone [$iterm getNet]
    }
  }
}

set cone_cells {}
set sources {}
dict for {endpoint net} $changed {
  collect_cone $net
}

set channel [open $::env(CHANGE) w]
puts $channel [list set eco_cells $cone_cells]
puts $channel [list set eco_sources $sources]
set driven {}
dict for {endpoint net} $changed {
  lappend driven [list $endpoint [$net getName]]
}
puts $channel [list set eco_endpoints $driven]
close $channel
puts "[dict size $changed] of [dict size $endpoints] endpoints changed, with [dict size $cone_cells] cells and [dict size $sources] sources in their cones"
dict for {endpoint net} $changed {
  puts "  changed: $endpoint"
}
