# Register banks of lrb_top with their clock and load enable, for the enable activity count

set out $::env(ENABLE_OUT)

# sources
# Kit cells and the SRAM model stay black boxes, so the only registers left are the RTL's own.
yosys read_verilog -sv -lib {*}$::env(ENABLE_BLACKBOXES)
yosys read_slang --top $::env(ENABLE_TOP) -D FUNCTIONAL {*}$::env(ENABLE_RTL)
yosys hierarchy -top $::env(ENABLE_TOP)

# registers and their enables
# Unpacked arrays come out of the reader as memories, so they are mapped back to one
# register per entry before the feedback multiplexers are turned into enables.
yosys proc
yosys chformal -remove
yosys memory_collect
yosys memory_map
yosys opt_expr
yosys opt_clean
yosys opt_dff
yosys opt_clean

# results
# Internal nets get public names, so that the netlist and the register list agree on them.
yosys rename -enumerate
yosys tee -o $out/registers.txt stat
yosys write_json $out/registers.json
yosys write_verilog -noattr $out/netlist.v
