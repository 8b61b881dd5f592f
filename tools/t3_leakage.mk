# Three-symbol leakage at two and three taps, simulated with Poppy

T3_LEAKAGE_DIR := build/t3_leakage
T3_LEAKAGE_CASES := $(T3_LEAKAGE_DIR)/two_taps/cases
T3_LEAKAGE_SIMULATE := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 2 {plusargs}

# The third tap must take at least 10 dB off what two taps leave. Two taps
# leave the third leakage term itself (-24.6 dB against the term's -24.7 dB in
# run r26), and the generator stops a three-tap set whose error is not 10 dB
# below that term, so the same bound holds between the two designs.
T3_LEAKAGE_MARGIN := 10

# $(1): work folder, $(2): two-tap design and run, $(3): three-tap design and run
check_leakage = python3 scripts/check_leakage.py --simulate '$(T3_LEAKAGE_SIMULATE)' --work $(1) \
  --two-taps $(2) --three-taps $(3) --margin $(T3_LEAKAGE_MARGIN)

T3_LEAKAGE_TWO = rev12/design.json $(T3_LEAKAGE_CASES)/bubbles
T3_LEAKAGE_THREE = $(T3_DESIGN) $(T3_CASES)/bubbles

.PHONY: t3-leakage-cases t3-leakage t3-leakage-bad

# Generate bubbles with its three-symbol part by the 1.2 model at two taps
t3-leakage-cases: rev12-src
	@rm -rf $(T3_LEAKAGE_CASES); mkdir -p $(T3_LEAKAGE_CASES)
	python3 $(REV12_SRC)/model/gen_cases.py --taps 2 --three-symbol-leakage --out $(T3_LEAKAGE_CASES) bubbles

# Run 1.2 on those vectors and the derivative on its own bubbles
t3-leakage: t3-leakage-cases t3-src
	$(call check_leakage,$(T3_LEAKAGE_DIR)/run,$(T3_LEAKAGE_TWO),$(T3_LEAKAGE_THREE))

# Two bad inputs must fail: the 1.2 outputs judged as the three-tap side,
# and the derivative run on the two-tap vectors
t3-leakage-bad: t3-leakage-cases t3-src
	@echo "t3-leakage-bad: the 1.2 RTL in place of the derivative must miss the margin"
	@$(call expect_failure,t3-leakage-bad,\
	  $(call check_leakage,$(T3_LEAKAGE_DIR)/bad_margin,$(T3_LEAKAGE_TWO),$(T3_LEAKAGE_TWO)),\
	  $(T3_LEAKAGE_DIR)/bad_margin/check.log,FAIL three taps leave .* not [0-9.]+ dB below)
	@echo "t3-leakage-bad: the derivative on the two-tap vectors must fail its bench"
	@$(call expect_failure,t3-leakage-bad,\
	  $(call check_leakage,$(T3_LEAKAGE_DIR)/bad_bench,$(T3_LEAKAGE_TWO),$(T3_DESIGN) $(T3_LEAKAGE_CASES)/bubbles),\
	  $(T3_LEAKAGE_DIR)/bad_bench/check.log,three taps: the bench did not pass .*mismatches against the vectors)
	@echo "t3-leakage-bad: PASS the two bad inputs failed"
