# Logic cells of each unit of the top, from the flow's synthesis with the units kept as modules
# Usage: yosys -c size_by_unit.tcl with SETTINGS (the flow's variables as ORFS prints them) and OUT set

yosys -import

# Flow settings
set settings_file $::env(SETTINGS)
set out_dir $::env(OUT)
set handle [open $settings_file]
set settings [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  if {![regexp {^([A-Z0-9_]+):(.*)$} $line -> name value]} {
    error "unparsed line in $settings_file: $line"
  }
  dict set settings $name [string trim $value]
}
close $handle

proc setting {name} {
  global settings settings_file
  if {![dict exists $settings $name]} {
    error "$name missing from $settings_file"
  }
  return [dict get $settings $name]
}

# The steps below copy the flow's flat synthesis script, so a setting that
# takes that script down another branch must stop the run.
dict for {name expected} {
  SYNTH_HDL_FRONTEND slang
  SYNTH_HIERARCHICAL 0
  SYNTH_INSBUF 1
  SYNTH_GUT 0
  SYNTH_MOCK_LARGE_MEMORIES 0
  SYNTH_KEEP_MODULES {}
  SYNTH_BLACKBOXES {}
  SYNTH_RETIME_MODULES {}
  SYNTH_ARGS {}
  SYNTH_OPERATIONS_ARGS {}
  SYNTH_WRAPPED_OPERATORS {}
  SWAP_ARITH_OPERATORS {}
  ADDER_MAP_FILE {}
  DFF_LIB_FILE {}
  DFF_MAP_FILE {}
  VERILOG_DEFINES {}
  VERILOG_INCLUDE_DIRS {}
  VERILOG_TOP_PARAMS {}
  SYNTH_SLANG_ARGS {}
} {
  if {[setting $name] ne $expected} {
    error "$name is '[setting $name]' in the flow, which this script does not follow"
  }
}

set top [setting DESIGN_NAME]
set lib_files [setting LIB_FILES]
set macro_libs [setting ADDITIONAL_LIBS]
set lib_args [concat {*}[lmap lib $lib_files {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell [setting DONT_USE_CELLS] {list -dont_use $cell}]]
set extra_map [list -extra-map [setting FLOW_HOME]/platforms/common/lcu_kogge_stone.v]
if {[setting ABC_AREA]} {
  set abc_script [setting SCRIPTS_DIR]/abc_area.script
} else {
  set abc_script [setting SCRIPTS_DIR]/abc_speed.script
}

# Objects of a selection, modules aside
proc count {patterns} {
  set listed [tee -q -s result.string select -list {*}$patterns]
  return [llength [lsearch -all -inline [split $listed "\n"] */*]]
}

# Cells set aside
# Sign-off's logic_cells leaves out buffers and delay cells (one input and one
# output, which copies it), tie cells (no input) and macros. Inverters count.
# The clock gates have no function that Yosys reads, so the cells are listed
# from a plain read and only the whitebox read gives the functions.
set standard_libs [lmap lib $lib_files {if {$lib in $macro_libs} continue; set lib}]
design -push
read_liberty -lib {*}$standard_libs
set standard_cells [tee -q -s result.string select -list-mod =*]
read_liberty -overwrite -unit_delay -wb -ignore_miss_func -ignore_buses {*}$standard_libs
cellmatch -derive_luts =*
set copies [tee -q -s result.string select -list-mod =*/a:lut=2'b10 %m]
set aside {}
foreach cell $standard_cells {
  set inputs [count =$cell/i:*]
  set outputs [count =$cell/o:*]
  set ports [count =$cell/x:*]
  set buffer [expr {$cell in $copies && $inputs == 1 && $outputs == 1 && $ports == 2}]
  set tie [expr {$inputs == 0 && $outputs > 0}]
  if {$buffer || $tie} {
    lappend aside $cell
  }
}
design -pop
set logic_types [lmap cell $standard_cells {if {$cell in $aside} continue; set cell}]

# RTL
read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$lib_files
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}[setting VERILOG_FILES] {*}[setting CLKGATE_MAP_FILE]]
if {$macro_libs ne ""} {
  foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend slang_args --blackboxed-module $cell
  }
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Units
# Every instance of the top keeps its boundary, and its own subtree is
# flattened into it as the flow flattens the whole block.
set library [tee -q -s result.string select -list-mod =A:liberty_cell]
set units {}
foreach module [tee -q -s result.string select -list-mod =*] {
  if {$module ne $top && $module ni $library} {
    lappend units $module
  }
}
foreach module $units {
  setattr -set keep_hierarchy 1 $top/t:$module
}

# Generic synthesis
synth -flatten -run :fine {*}$extra_map
synth -top $top -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# Latches and flip-flops
techmap -map [setting LATCH_MAP_FILE]
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ABC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [setting ABC_DRIVER_CELL]"
puts $handle "set_load [setting ABC_LOAD_IN_FF]"
close $handle
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D [setting ABC_CLOCK_PERIOD_IN_PS]

# Ties, buffers and netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[setting TIEHI_CELL_AND_PORT] -locell {*}[setting TIELO_CELL_AND_PORT]
insbuf -buf {*}[setting MIN_BUF_CELL_AND_PORTS]
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $out_dir/${top}_units.v

# Count
proc of_module {module types} {
  return [lmap type $types {string cat $module/t: $type}]
}

set modules [tee -q -s result.string select -list-mod *]
set units [lmap module $modules {if {$module eq $top} continue; set module}]
set macros [lmap cell $library {if {$cell in $standard_cells} continue; set cell}]

# A cell of no known kind would drop out of the count, so it stops the run.
foreach module $modules {
  set all [count $module/t:*]
  set known [count [of_module $module [concat $standard_cells $macros $units]]]
  if {$all != $known} {
    error "$module holds [expr {$all - $known}] cells of no standard cell, macro or unit"
  }
}

proc subtree {module what} {
  global units
  set total [count [of_module $module $what]]
  foreach unit $units {
    set instances [count $module/t:$unit]
    if {$instances > 0} {
      incr total [expr {$instances * [subtree $unit $what]}]
    }
  }
  return $total
}

# Report
set lines {}
lappend lines "Logic cells by unit of $top, synthesized with the units kept as modules"
lappend lines "Liberty: [join [lmap lib $lib_files {file tail $lib}] {, }]"
lappend lines "ABC: [file tail $abc_script] (ABC_AREA = [setting ABC_AREA]), [setting ABC_CLOCK_PERIOD_IN_PS] ps"
lappend lines "Set aside: [join $aside { }] and the macros [join $macros { }]"
lappend lines ""
lappend lines [format "%-16s %-32s %8s %10s" instance module logic "set aside"]
foreach unit [lsort $units] {
  foreach instance [tee -q -s result.string select -list $top/t:$unit] {
    set name [lindex [split $instance /] end]
    lappend lines [format "%-16s %-32s %8d %10d" $name $unit [subtree $unit $logic_types] [subtree $unit $aside]]
  }
}
lappend lines [format "%-16s %-32s %8d %10d" (top) $top [count [of_module $top $logic_types]] \
  [count [of_module $top $aside]]]
set logic_total [subtree $top $logic_types]
set aside_total [subtree $top $aside]
lappend lines [format "%-16s %-32s %8d %10d" total "" $logic_total $aside_total]
lappend lines ""
lappend lines "$logic_total logic cells, [expr {$logic_total + $aside_total}] cells with buffers and ties, macros aside"

set handle [open $out_dir/size_by_unit.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
