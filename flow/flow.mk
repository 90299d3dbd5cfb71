DFA_BUILD ?= build/dfa
FLOW_STAGES = $(MAKE) --no-print-directory -f flow/stages.mk DFA_BUILD=$(DFA_BUILD) THREADS=$(THREADS)

.PHONY: platform synth floorplan scan grid place place-timing power-sources cts grt route eco final gds views check-clocks eco-place eco-route eco-final eco-gds eco-deck eco-views eco-check-clocks flow check-macros check-floorplan early picture

platform synth floorplan scan grid place place-timing power-sources cts grt route eco final gds views check-clocks \
  eco-place eco-route eco-final eco-gds eco-deck eco-views eco-check-clocks:
	$(FLOW_STAGES) $@

flow: place-timing

check-macros: synth place
	$(PYTHON) scripts/check_macros.py --max 10 $(DFA_BUILD)/1_synth.v $(DFA_BUILD)/5_place.def

check-floorplan: place
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(DFA_BUILD)/2_floorplan.odb --placed $(DFA_BUILD)/5_place.odb

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(DFA_BUILD)/5_place.odb --out build/signoff/dfa.early -j $(THREADS)

# picture of the final layout by unit, routing left out, committed under runs/; PICTURE_BUILD=build/dfa_eco
# draws release 1.1's
PICTURE_BUILD ?= $(DFA_BUILD)
picture: $(if $(filter $(DFA_BUILD),$(PICTURE_BUILD)),final,eco-final)
	ODB=$(PICTURE_BUILD)/9_final.odb BOXES=$(PICTURE_BUILD)/reports/9_final.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py $(PICTURE_BUILD)/reports/9_final.boxes runs/final.png --width 1400
	$(PYTHON) scripts/layout_picture.py $(PICTURE_BUILD)/reports/9_final.boxes runs/final_small.png --width 640
