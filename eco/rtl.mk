ECO_BUILD ?= build/dfa_eco
ECO_RTL = $(ECO_BUILD)/rtl

.PHONY: eco-rtl

# release 1.0's rtl with the patch of release 1.1, which adds assertions only, and the design
# file of the ECO's sign-off configuration pointing at that copy. The ECO's databases share the
# folder, so only the copy and its files are removed.
eco-rtl:
	rm -rf $(ECO_RTL) $(ECO_BUILD)/design.json $(ECO_BUILD)/compare
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_RTL) --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -s < eco/rtl.patch \
	  || { echo "ECO-RTL FAIL: eco/rtl.patch does not apply"; exit 1; }
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [name.replace('rtl/', '$(ECO_RTL)/', 1) for name in design['files']]; \
	  json.dump(design, sys.stdout, indent=2)" > $(ECO_BUILD)/design.json
	$(PYTHON) scripts/compare_rtl.py --changed $(ECO_RTL) --out $(ECO_BUILD)/compare --selftest
