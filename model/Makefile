PYTHON ?= python3
BUILD ?= build/model
CASES := $(wildcard tests/cases/*.toml)

.PHONY: vectors check check-flipped

vectors: $(CASES:.toml=.linka.hex) $(CASES:.toml=.linkb.hex) $(CASES:.toml=.beats.hex)

tests/cases/%.linka.hex tests/cases/%.linkb.hex: tests/cases/%.toml model/edprx_source.py
	$(PYTHON) model/edprx_source.py $<

tests/cases/%.beats.hex tests/cases/%.crc.hex: tests/cases/%.linka.hex tests/cases/%.linkb.hex model/edprx_model.py
	$(PYTHON) model/edprx_model.py --vectors tests/cases/$*.toml

check:
	$(PYTHON) model/edprx_model.py --check $(CASES)

# one wire bit flipped in a pixel byte of link A must fail the check
check-flipped:
	mkdir -p $(BUILD)
	cp tests/cases/rgb24_small.toml $(BUILD)/flipped.toml
	printf '\n[[error]]\nkind = "pixel_bit"\nlink = "a"\nlane = 1\nframe = 1\nline = 1\nbit = 2\n' >> $(BUILD)/flipped.toml
	$(PYTHON) model/edprx_source.py $(BUILD)/flipped.toml
	$(PYTHON) model/edprx_model.py --vectors $(BUILD)/flipped.toml > /dev/null
	if $(PYTHON) model/edprx_model.py --check $(BUILD)/flipped.toml > $(BUILD)/flipped.log; then cat $(BUILD)/flipped.log; exit 1; fi
	cat $(BUILD)/flipped.log
	grep -q "FAIL frame 1 beat" $(BUILD)/flipped.log
