# Tool side of ECO 2's own checks: the hints of its equivalence job

# gatesyn's ladder.txt names the instance that holds each register of the
# source. The flag's register lies in a spare flop of the base, which no
# stage names, and without a partner for it eqcheck ends INCONCLUSIVE (exit
# 2). The copy names the spare flop in that row; eqcheck believes nothing in
# hints. The stages are copied, since eqcheck refuses paths through links.
define e_equivalence_hints
rm -rf $(1)
mkdir -p $(1)/stages
cp $(E_SYNTH_DIR)/stages/* $(1)/stages/
awk -F'\t' -v OFS='\t' -v register=$(2) -v flop=$(3) \
  '$$1 == register && $$2 == "kept" { $$3 = flop; renamed++ } { print } END { exit renamed != 1 }' \
  $(E_SYNTH_DIR)/stages/ladder.txt > $(1)/stages/ladder.txt
endef
