# Quick mapped netlist of the top with the partitions as black boxes, for the
# early constraint check of CI. The flow's own synthesis reads the partitions'
# placed views instead.
set root [file normalize [file dirname [info script]]/..]
set out $root/build/release_unit_early
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/libs

# LIBERTY
set libs {}
foreach name {asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 asap7sc7p5t_AO_LVT_SS_nldm_211120 asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122} {
  exec gzip -dc $lib_dir/$name.lib.gz > $out/libs/$name.lib
  lappend libs -liberty $out/libs/$name.lib
}
set seq $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# READ
set files [exec python3 $root/flow/scripts/design_files.py $root/designs/release_unit.json $root]
yosys read_liberty -lib $seq
yosys read_liberty -lib $lib_dir/fakeregfile_128x64.lib
yosys read_liberty -lib $lib_dir/fakeram_256x128.lib
yosys read_slang {*}$files --top release_unit --blackboxed-module hazard_bank --blackboxed-module merger
yosys hierarchy -top release_unit
yosys chformal -remove

# MAP
yosys synth -top release_unit -flatten
yosys dfflegalize -cell {$_DFF_P_} 01
yosys dfflibmap -liberty $seq -dont_use DFFHQx4_ASAP7_75t_L
yosys abc -D 889 {*}$libs
yosys opt_clean
yosys hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero
yosys splitnets
yosys opt_clean
yosys stat
# The black box keeps elaboration parameters that no netlist reader accepts.
yosys setparam -unset BANKS -unset bank t:merger
yosys write_verilog -noattr -noexpr $out/1_synth.v
