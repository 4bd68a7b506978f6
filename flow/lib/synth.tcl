yosys -import
source [file dirname [info script]]/libs.tcl

set out_dir $::env(SYNTH_DIR)
set top $::env(RTL_TOP)
file mkdir $out_dir

# kit cells and macros as black boxes
set cell_libs [kit_liberty $synth_corner]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

# every memory is a macro, so register arrays stay registers; inferred, the slot array has 1536 write ports
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# instance paths and their modules, for the regions and the scan chains
design -push-copy
flatten
tee -q -o $out_dir/scopes.rtlil dump t:\$scopeinfo
design -pop
set scopes [open $out_dir/scopes.rtlil]
set hierarchy [open $out_dir/hierarchy.tsv w]
set module ""
while {[gets $scopes line] >= 0} {
  if {[regexp {attribute \\module "([^"$]+)} $line -> name]} {
    set module $name
  } elseif {[regexp {cell \$scopeinfo \\(\S+)} $line -> path]} {
    puts $hierarchy "$path\t$module"
  }
}
close $scopes
close $hierarchy
file delete $out_dir/scopes.rtlil

# kit cells that the RTL instantiates by name stay as they are
setattr -set keep 1 {*}[lmap cell {ICG* AO22* BUF* INV*} {string cat t:$cell}]

# the units keep their boundary through mapping, so that every cell carries its unit's path
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 $unit*
}
synth -top $top -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# registers take the name of the signal they drive
splitnets
yosys rename -wire t:\$_*DFF*
set dont_use [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
dfflibmap -liberty [lindex $cell_libs [lsearch -glob $cell_libs *SEQ_[lindex $vt_list 0]VT*]] {*}$dont_use
opt

setundef -zero
set abc_libs [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $pass_buffer 0]"
puts $handle "set_load 3.9"
close $handle
abc -D $synth_period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$abc_libs {*}$dont_use
file delete $constraints
splitnets
opt_clean -purge

# public names before flattening, so that each cell's name starts with its instance path
yosys rename -enumerate -pattern g%_ t:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

tee -q -o $out_dir/stat.txt stat {*}$abc_libs {*}[concat {*}[lmap macro $macros {list -liberty $lib_dir/$macro.lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
