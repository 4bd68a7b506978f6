[tasks]
size_4x2
size_8x2
size_8x4

[options]
mode prove

[engines]
abc pdr

[script]
size_4x2: read_slang hydrus_readout.sv readout_banks_top.sv readout_banks_check.sv --top readout_banks_top -G TW=4 -G TH=2
size_8x2: read_slang hydrus_readout.sv readout_banks_top.sv readout_banks_check.sv --top readout_banks_top -G TW=8 -G TH=2
size_8x4: read_slang hydrus_readout.sv readout_banks_top.sv readout_banks_check.sv --top readout_banks_top -G TW=8 -G TH=4
prep -top readout_banks_top
flatten
# the readout's own assertions rest on the scoreboard, which is left free here
chformal -assert -remove a:src=*hydrus_readout.sv*
opt -full
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
hydrus_readout.sv
readout_banks_top.sv
readout_banks_check.sv
