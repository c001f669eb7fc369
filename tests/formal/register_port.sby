# The RTL is proved in four tasks, one for each group of properties, so that each has a smaller
# cone and its own time limit. The release tasks run the register port of release 1.0
# (tests/cases/register_port_1v0) with hresetn held high after the start and must fail: release on any ERROR effect, release_b on a coefficient
# write with no core reset before the core takes it, release_low on a staged low half.
[tasks]
eco_error eco_okay eco_once eco_hang: patched proof
release release_b release_low: proof old
cover: patched

[options]
proof: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
proof: abc pdr
cover: smtbmc yices

[script]
# The proof's own models stand in for the clock gate cell and sync_2ff (register_port_cells.sv,
# sync_2ff_late.sv).
read_slang degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv sync_2ff_late.sv ahb_regs.sv core_regs.sv --top ahb_regs --top core_regs
eco_error: read_verilog -sv -formal -DCHECK_ERROR register_port.sv
eco_okay: read_verilog -sv -formal -DCHECK_OKAY register_port.sv
eco_once: read_verilog -sv -formal -DCHECK_ONCE register_port.sv
eco_hang: read_verilog -sv -formal -DCHECK_HANG register_port.sv
cover: read_verilog -sv -formal -DCHECK_ERROR -DCHECK_OKAY -DCHECK_ONCE -DCHECK_HANG register_port.sv
release: read_verilog -sv -formal -DHOLD_HRESETN -DCHECK_ERROR register_port.sv
release_b: read_verilog -sv -formal -DHOLD_HRESETN -DCASE_B -DCHECK_ERROR register_port.sv
release_low: read_verilog -sv -formal -DHOLD_HRESETN -DCASE_LOW -DCHECK_ERROR register_port.sv
hierarchy -top register_port
proc
flatten
# The harness observes six nets of the two modules. opt_clean first merges the aliases of the
# harness wires, which connect -set would otherwise cut off from their readers.
opt_clean
connect -set accept_core u_ahb.accept_core
connect -set launch_ok u_ahb.launch_ok
connect -set abort u_ahb.abort
connect -set ahb_state u_ahb.state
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
patched: rtl/ahb_regs.sv
patched: rtl/core_regs.sv
old: tests/cases/register_port_1v0/ahb_regs.sv
old: tests/cases/register_port_1v0/core_regs.sv
