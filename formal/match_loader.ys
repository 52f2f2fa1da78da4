# MUTATION IN THE NETLIST
# Bit 6 of the reset value of blk_y, at pin A of the reset mux of line 173.
read_slang rtl/window_loader.sv --top window_loader
proc
opt_clean
select -assert-count 1 c:$procmux$221 %x:+[S] w:rst_n %i
select -assert-count 1 c:$procmux$221 a:src=*window_loader.sv:173.* %i
mutate -mode inv -module window_loader -cell $procmux$221 -port \A -portbit 6
opt_expr -mux_undef
rename window_loader netlist_mutant

# GENERATED COPY
read_slang build/survivors-proof/mutants/window_loader_mutant.sv --top window_loader_mutant
proc
opt_expr -mux_undef
opt_clean
rename window_loader_mutant copy_mutant

# EQUIVALENCE
opt
async2sync
equiv_make netlist_mutant copy_mutant equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
