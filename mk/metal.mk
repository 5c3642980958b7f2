# Short edges and gaps at short edges on M2, M3, M8 and M9 of the final layout, over the whole die
METAL_GDS ?= $(RESULTS)/6_final.gds
METAL_OUT ?= $(CURDIR)/build/metal
METAL_FAULT ?= $(CURDIR)/build/ci/metal_fault
METAL_GAPS = $(PYTHON_EXE) scripts/upper_metal_gaps.py

.PHONY: metal-gaps metal-gaps-fault metal-gaps-selftest

metal-gaps:
	mkdir -p $(METAL_OUT)
	$(METAL_GAPS) $(METAL_GDS) $(METAL_OUT)/gaps.txt

# The measurement must fail on a copy of the layout with an M8 pad standing out of one strap's end
# and another just beyond the next strap's end, and with M2 and M3 line ends beside wide wires
metal-gaps-fault:
	mkdir -p $(METAL_FAULT)
	$(PYTHON_EXE) tests/faults/break_metal.py --source $(METAL_GDS) --out $(METAL_FAULT)/broken.gds
	$(METAL_GAPS) $(METAL_FAULT)/broken.gds $(METAL_FAULT)/broken.txt > /dev/null; test $$? -eq 1
	grep -E "^  M8.L.1: 2 markers" $(METAL_FAULT)/broken.txt
	grep -E "^  M8.S.2: 1 markers" $(METAL_FAULT)/broken.txt
	grep -E "^  M2.S.2: 1 markers" $(METAL_FAULT)/broken.txt
	grep -E "^  M3.S.2: 1 markers" $(METAL_FAULT)/broken.txt
	grep -E "^5 markers: FAIL" $(METAL_FAULT)/broken.txt

# The same on drawn shapes alone, without a layout: one case of each rule kind, and a pair of
# line ends 40 nm apart that must pass
metal-gaps-selftest:
	mkdir -p $(METAL_FAULT)
	$(PYTHON_EXE) tests/faults/break_metal.py --out $(METAL_FAULT)/drawn.gds
	$(METAL_GAPS) $(METAL_FAULT)/drawn.gds $(METAL_FAULT)/drawn.txt > /dev/null; test $$? -eq 1
	grep -E "^  M8.L.1: 2 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^  M8.S.2: 1 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^  M8.S.3: 1 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^  M2.S.2: 1 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^  M2.S.4: 1 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^  M3.S.2: 1 markers" $(METAL_FAULT)/drawn.txt
	grep -E "^7 markers: FAIL" $(METAL_FAULT)/drawn.txt
	$(METAL_GAPS) $(METAL_FAULT)/missing.gds $(METAL_FAULT)/missing.txt > /dev/null; test $$? -eq 2
