SIGNOFF_CONFIG := signoff/crx.toml
OUT := build

.PHONY: all model bench mutants early signoff ci

all: bench

# reference model self-checks and the case files
model:
	python3 model/crx_model.py
	python3 tests/gen_cases.py

# testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(OUT)/signoff/mutants
