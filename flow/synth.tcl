# Synthesis
yosys -import
source flow/kit.tcl

set rtl_files $::env(RTL_FILES)
set channels $::env(CHANNELS)
set netlist $build_dir/1_synth.v
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Read kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib $sram_dir/lib/${master}_$sram_corner(slow).lib
}

# Elaborate the RTL and keep its modules, so that ABC maps each module against its own critical path
read_slang --keep-hierarchy -top $design -G CHANNELS=$channels -I rtl {*}$rtl_files
hierarchy -check -top $design

# Keep the clock gates and clock muxes that the RTL instantiates
setattr -set keep 1 t:sg13g2_*

# Optimize. Generic ABC is skipped here, because its area recovery turns the prefix adders into ripple chains that
# the liberty mapping below cannot undo.
synth -top $design -run :fine
synth -top $design -noabc -run fine:check
chformal -remove
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic at the slow corner
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file

# Map for delay against the mclk period, since the default ABC script gives slow logic on this kit. Leave
# buffering to the repair stage, because ABC buffers here doubled the cell count.
abc -liberty $cell_lib(slow) {*}$dont_use -constr $constraints -D 8146 \
  -script {+strash;dch -f;map {D};topo;stime -c;upsize -c {D};dnsize -c {D}}
splitnets
opt_clean -purge

# Flatten the mapped modules
flatten
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and write
tee -o $report_dir/1_synth_check.txt check
check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap master $sram_masters {list -liberty $sram_dir/lib/${master}_$sram_corner(slow).lib}]]
write_verilog -noattr -noexpr -nohex -nodec $netlist
