# ============================================================================
# conj_proof.tcl
# Yosys induction proof of the conjugate operand register
# ============================================================================

yosys -import

set here       $::env(CONJ_HERE)
set rtl_dir    $::env(CONJ_RTL_DIR)
set delay_loop $::env(CONJ_DELAY_LOOP)

# ----------------------------------------------------------------------------
# Read harness and units
# ----------------------------------------------------------------------------

read_verilog -lib $here/kit_blackboxes.v
read_slang --top conj_harness $here/conj_harness.v $delay_loop \
    $rtl_dir/replica_window.v $rtl_dir/clock_gate.v $rtl_dir/sram_256x16.v
hierarchy -check -top conj_harness
yosys proc
flatten
memory

# ----------------------------------------------------------------------------
# Clock gates, macros and resets
# ----------------------------------------------------------------------------

# The proof steps every flip-flop on every cycle. A flip-flop behind a clock
# gate either loads or holds at each edge of clk, so its output is replaced
# by a value that is free in every cycle, which covers both. The gate cells
# and the SRAMs are black boxes, and their outputs become free the same way.
select -set gated {t:$*ff*} w:clk {%co:+[CLK]} %d
yosys log "Registers behind clock gates, cut to free values:"
select -list @gated
cutpoint @gated
cutpoint -blackbox

# async2sync holds every register of rst_n at its reset value in each cycle
# in which rst_n is low, and steps it from that value in the next. All three
# registers of the invariant (issue_conj, path_valid, the window) are reset
# by rst_n to values that satisfy it, so an assertion at any time inside a
# cycle gives a state that is covered. Release is taken at a clock edge, as
# the reset synchronizers in front of the canceller give it.
async2sync
dffunmap

# Undefined constants and undriven nets become free values
setundef -undriven -anyseq
opt_clean
check -assert

# Nothing may be left on another clock or in a latch
select -assert-none {t:$*ff*} w:clk {%co:+[CLK]} %d
select -assert-none {t:$*latch*} {t:$_DLATCH*} {t:$_SR_*}
select -assert-none {t:$mem*}
stat

# ----------------------------------------------------------------------------
# Temporal induction
# ----------------------------------------------------------------------------

# The base case starts with rst_n low in its first step and every register
# free. The induction step has no reset and no initial state.
sat -tempinduct -prove conj_ok 1 -set-at 1 rst_n 0 -maxsteps 8 -timeout 60 -verify \
    -show-inputs -show conj_ok -show u_delay_loop.issue_conj -show u_delay_loop.issue_high \
    -show u_replica_window.window conj_harness
