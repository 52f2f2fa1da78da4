# MUTATION IN THE NETLIST
# sum_q held low at the select of the trial_ub mux of line 217. The mux inputs that the RTL leaves
# undefined are folded away first, as the RTL reads: a branch whose condition is known false.
read_slang rtl/weight_unit.sv --top weight_unit
proc
opt_clean
select -assert-count 1 c:$procmux$226 %x:+[S] w:sum_q %i
select -assert-count 1 c:$procmux$226 %x:+[B] w:trial_ub %i
select -assert-count 1 c:$procmux$226 a:src=*weight_unit.sv:217.* %i
mutate -mode const0 -module weight_unit -cell $procmux$226 -port \S -portbit 0
opt_expr -mux_undef
rename weight_unit netlist_mutant

# GENERATED COPY
read_slang build/survivors-proof/mutants/weight_unit_mutant.sv --top weight_unit_mutant
proc
opt_expr -mux_undef
opt_clean
rename weight_unit_mutant copy_mutant

# EQUIVALENCE
opt
async2sync
equiv_make netlist_mutant copy_mutant equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
