# Lemma netlist as AIGER for ABC: assertions become bad states and
# assumptions invariant constraints

read_json lemma.json
hierarchy -top lemma
chformal -lower
setundef -undriven -anyseq

# Every flop starts at zero, as in the miter. This comes before any opt, which
# would turn a flop with a constant input and no initial value into that
# constant.
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
aigmap
delete -output
opt_clean
stat
write_aiger -zinit -map lemma.aim lemma.aig
