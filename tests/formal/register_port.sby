[tasks]
eco
release
cover

[options]
eco: mode prove
release: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
eco: abc pdr
release: abc pdr
cover: smtbmc yices

[script]
# The proof's own models stand in for the clock gate cell and sync_2ff (register_port_cells.sv,
# sync_2ff_late.sv).
read_slang degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv sync_2ff_late.sv ahb_regs.sv core_regs.sv --top ahb_regs --top core_regs
read_verilog -sv -formal register_port.sv
hierarchy -top register_port
proc
flatten
# The harness observes three nets of the two modules. opt_clean first merges the aliases of the
# harness wires, which connect -set would otherwise cut off from their readers.
opt_clean
connect -set accept_core u_ahb.accept_core
connect -set take u_core.take
connect -set hstatus_core_reset u_ahb.core_reset_sync
# the synchronizers' late choices are free in every step, and nothing else is left undriven
setundef -undriven -anyseq w:*.late
check -assert
# every register starts from zero, which with both resets asserted is an idle port
setundef -zero -init
# data bits that are 0 in every write are constant registers from here on
opt -sat
# Every flop loads in the steps in which its clock rises. The RTL has rising-edge flops only, so
# this is exact, and no step is spent on a falling edge.
dffunmap
select -assert-none t:$dff r:CLK_POLARITY=0 %i
techmap -map register_port_edge.v t:$dff
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$dlatch t:$aldff t:$dffsr
prep -top register_port

[files]
rtl/degu_pkg.sv
rtl/clock_gate.sv
ICGx1_ASAP7_75t_R.sv tests/formal/register_port_cells.sv
tests/formal/register_port_edge.v
tests/formal/sync_2ff_late.sv
tests/formal/register_port.sv
eco: ahb_regs.sv build/eco/rtl/ahb_regs.sv
eco: core_regs.sv build/eco/rtl/core_regs.sv
cover: ahb_regs.sv build/eco/rtl/ahb_regs.sv
cover: core_regs.sv build/eco/rtl/core_regs.sv
release: rtl/ahb_regs.sv
release: rtl/core_regs.sv
