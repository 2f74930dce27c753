# Miter of the ungated original and mutant netlists, as AIGER for ABC. The
# scope's assumptions become invariant constraints.

read_json gold.json
read_json gate.json
read_verilog gold/rtl/macros/fakeregfile_32x46.v gold/rtl/macros/fakeregfile_128x64.v
proc
chformal -lower
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten
memory

# Every flop and memory word starts at zero in both designs. This comes
# before any opt, which would turn a flop with a constant input and no
# initial value into that constant.
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
aigmap
delete t:$scopeinfo
opt_clean
stat
write_aiger -zinit -map miter.aim miter.aig
