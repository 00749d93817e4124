# Whole-image synthesis for the LFE5U-85F
read_slang -f build/full/sources.f --top bf_top -I rtl -I rtl/generated
hierarchy -top bf_top

# Comparisons against constants become logic before alumacc turns them into carry chains
synth_ecp5 -nowidelut -top bf_top -run begin:coarse
proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
techmap -map flow/cmp_const.v
synth_ecp5 -nowidelut -top bf_top -run coarse:map_gates

# Adders with a constant carry input start their chain with a carry generator instead of a feed-in cell
techmap -map flow/ccu2c_const_carry.v
synth_ecp5 -nowidelut -top bf_top -run map_gates:map_ffs

# The eight flip-flops of a logic tile share one clock and one reset net, and the two of a slice one enable.
# Hundreds of small reset groups (a zeroed register is a reset to synthesis) left nextpnr's legaliser without
# a compatible tile, so resets of fewer than 11 flip-flops and enables of fewer than four go into the logic.
# That leaves 275 clock-reset groups, which HeAP legalises in about 17 minutes.
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x -mince 4 -minsrst 11
synth_ecp5 -nowidelut -top bf_top -run map_ffs: -json build/full/synth.json
tee -o build/full/utilization.txt stat
