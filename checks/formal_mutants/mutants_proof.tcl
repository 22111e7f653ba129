# ============================================================================
# mutants_proof.tcl
# Yosys induction proof of a residual estimator mutant
# ============================================================================

yosys -import

set here    $::env(MUTANTS_HERE)
set rtl_dir $::env(MUTANTS_RTL_DIR)
set copy    $::env(MUTANTS_COPY)
set changed $::env(MUTANTS_CHANGED)
set spacing $::env(MUTANTS_SPACING)
set scratch $::env(MUTANTS_SCRATCH)
set mode    $::env(MUTANTS_MODE)

proc mutant_names {file} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^[^/]+/(u_mutant\.)?([^/]+)$} $line -> prefix name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

# ----------------------------------------------------------------------------
# Read harness and both copies
# ----------------------------------------------------------------------------

read_slang --top residual_est_mutant $copy
select -write $scratch/outputs.txt o:*
set outputs [mutant_names $scratch/outputs.txt]
design -reset

read_slang -G SPACING=$spacing --top mutants_harness $here/mutants_harness.v \
    $rtl_dir/residual_est.v $copy
hierarchy -check -top mutants_harness
yosys proc
flatten
memory

select -write $scratch/registers.txt {t:$*ff*} {%x:+[Q]} {t:$*ff*} %d w:u_mutant.* %i
set registers [mutant_names $scratch/registers.txt]
if {[lsearch -exact $registers $changed] < 0} {
    error "no register $changed in the mutant copy"
}

# Every output of the estimator is a register, so equal registers give
# equal outputs.
if {[llength $outputs] == 0} {
    error "no outputs listed for residual_est_mutant"
}
foreach output $outputs {
    if {[lsearch -exact $registers $output] < 0 || $output eq $changed} {
        error "output $output is not a compared register"
    }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# async2sync holds every register of rst_n at its reset value in each cycle
# in which rst_n is low, and steps it from that value in the next. Release
# is taken at a clock edge, as the canceller's reset synchronizers give it.
async2sync
dffunmap

# ----------------------------------------------------------------------------
# Register correspondence
# ----------------------------------------------------------------------------

set options {}

# Every register of the mutant but the changed one is asserted equal to the
# original's. The mutant's logic reads the original's register in its place,
# and its own register only records what it loads, so the copies share their
# logic wherever it is the same. The assertions hold from the common reset
# by induction, so the substitution changes no reachable value.
foreach name $registers {
    select -assert-count 1 w:u_original.$name
    if {$name ne $changed} {
        expose w:u_original.$name
        expose -cut w:u_mutant.$name
        delete -port w:u_mutant.$name.i
        connect -set u_mutant.$name.i u_original.$name
        lappend options -prove u_mutant.$name u_original.$name
    }
}

# Unreachable branches of the process multiplexers go first, because
# setundef would give each copy its own free value there and keep the copies
# apart.
opt_muxtree
opt_clean
setundef -undriven -anyseq
opt_clean
opt_merge
opt_clean
check -assert

# Nothing may be left on another clock or in a latch
select -assert-none {t:$*ff*} w:clk {%co:+[CLK]} %d
select -assert-none {t:$*latch*} {t:$_DLATCH*} {t:$_SR_*}
select -assert-none {t:$mem*}
stat

# The two copies start from the same power-up state. A register that the
# merge joined with the original's is listed under the original's name and
# needs nothing.
select -write $scratch/unreset.txt {t:$dff} {%x:+[Q]} {t:$dff} %d w:u_mutant.* %i
foreach name [mutant_names $scratch/unreset.txt] {
    lappend options -set-init u_mutant.$name u_original.$name
}

# ----------------------------------------------------------------------------
# Temporal induction
# ----------------------------------------------------------------------------

foreach check {spacing_ok error_ok echo_ok step_ok power_first_ok event_x_ok} {
    lappend options -prove $check 1 -show $check
}

# The base case starts with rst_n low in its first step and the two copies
# in the same free state. The induction step has no reset and no initial
# state. A faulty case is a bounded check from reset instead, over enough
# cycles for the first symbol events, and must find a counterexample.
if {$mode eq "faulty"} {
    set depth {-seq 14}
} else {
    set depth {-tempinduct -maxsteps 8}
}
sat {*}$depth {*}$options -set-at 1 rst_n 0 -timeout 90 -verify \
    -show rst_n -show issue_request -show stage_valid -show next_phase \
    -show u_original.$changed -show u_mutant.$changed mutants_harness
