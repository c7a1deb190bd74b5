read_verilog -sv eco/hazard_bank_decide_patch.sv
synth -top hazard_bank_decide_patch -flatten -run begin:fine
opt -full
techmap
opt -fast
abc -g AND,NAND,OR,NOR,XOR,XNOR,AOI3,OAI3,AOI4,OAI4
opt_clean
techmap -map eco/spare_map.v
opt_clean -purge
stat
write_verilog -noattr build/hazard_bank_eco/patch.v
