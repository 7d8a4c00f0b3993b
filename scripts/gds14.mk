# GDS of release 1.6 against release 1.3

.PHONY: gds-layers gds-layers-fails

# Release 1.6 changes the metal and via masks, and pulls the two macros of
# each pair that stood back to back apart to the flow's gap. Every other
# layer, and the place of every other cell that holds one, must equal
# release 1.3's; the macros must stand exactly where the moves put them.
GDS_LAYERS_NEW    ?= $(HANDOFF)/final.gds
GDS_LAYERS_OLD    ?= $(RELEASE13_HANDOFF)/final.gds
GDS_LAYERS_ALLOW  := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
GDS_LAYERS_TABLE  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS_REPORT := $(REPORTS)/7_gds_layers.rpt
GDS_LAYERS_TESTS  := $(BUILD)/tests/gds_layers
GDS_LAYERS         = $(PYTHON_EXE) scripts/compare_gds_layers.py --layer-table $(GDS_LAYERS_TABLE) \
  --allow $(GDS_LAYERS_ALLOW) --threads 4
# The moved macros by their origin in release 1.3's GDS, each with its
# move, as the ECO's report of release 1.6 gives them (runs/macro_gap16.rst)
GDS_LAYERS_MACRO  := RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LAYERS_MOVED  := 10.08,510.3:0,-0.105 10.08,784.24:0,0.63 883.2,510.3:0,-0.63 883.2,784.24:0,0.105 \
  1840.8,510.3:0,-0.735 2798.88,510.3:0,-0.105 2798.88,784.24:0,0.63 3671.52,510.3:0,-0.63 3671.52,784.24:0,0.105
GDS_LAYERS_MOVES   = $(foreach move,$(GDS_LAYERS_MOVED),--moved $(GDS_LAYERS_MACRO):$(move))
# The failing case's move
GDS_LAYERS_MOVE   := 0,0.63

gds-layers: $(GDS_LAYERS_NEW) $(GDS_LAYERS_OLD) scripts/compare_gds_layers.py
	@mkdir -p $(dir $(GDS_LAYERS_REPORT))
	@echo "gds-layers: $(GDS_LAYERS_NEW) against $(GDS_LAYERS_OLD)"
	@$(GDS_LAYERS) $(GDS_LAYERS_MOVES) $(GDS_LAYERS_NEW) $(GDS_LAYERS_OLD) > $(GDS_LAYERS_REPORT); \
	  status=$$?; cat $(GDS_LAYERS_REPORT); exit $$status

# The comparison must fail on release 1.3 with one standard cell moved by a
# site, for its base layers and its place, and must pass it with a Metal3
# rectangle added. With two macros moved and one of them listed, it must
# take the listed one and fail the other. It must also stop, and fail, on a
# missing GDS, on one cut short and on a missing top cell.
GDS_LAYERS_CASE = $(GDS_LAYERS) $(GDS_LAYERS_TESTS)/$(1).gds $(GDS_LAYERS_OLD) \
  > $(GDS_LAYERS_TESTS)/$(1).rpt 2> $(GDS_LAYERS_TESTS)/$(1).log

define GDS_LAYERS_STOPS
$(GDS_LAYERS) $(2) $(GDS_LAYERS_OLD) $(3) > $(GDS_LAYERS_TESTS)/$(1).rpt 2> $(GDS_LAYERS_TESTS)/$(1).log; \
  status=$$?; grep '^MISS' $(GDS_LAYERS_TESTS)/$(1).rpt; \
  if [ $$status -ne 2 ] || ! grep -q '^MISS: .*$(4)' $(GDS_LAYERS_TESTS)/$(1).rpt; then \
  echo "gds-layers-fails: the comparison did not stop on the $(1) case" >&2; exit 1; fi
endef

gds-layers-fails: $(GDS_LAYERS_OLD) scripts/compare_gds_layers.py tests/cases/move_one_cell.py \
  tests/cases/add_metal_shape.py tests/cases/move_macros.py
	@mkdir -p $(GDS_LAYERS_TESTS)

# Move one cell
	$(PYTHON_EXE) tests/cases/move_one_cell.py $(GDS_LAYERS_OLD) $(GDS_LAYERS_TESTS)/moved_cell.gds
	@$(call GDS_LAYERS_CASE,moved_cell); status=$$?; grep '^MISS\|^gds-layers:' $(GDS_LAYERS_TESTS)/moved_cell.rpt; \
	  if [ $$status -eq 0 ]; then echo "gds-layers-fails: the comparison passed a moved cell" >&2; exit 1; fi; \
	  if [ $$status -ne 1 ] \
	  || ! grep -q '^MISS: Activ.drawing 1/0 differs' $(GDS_LAYERS_TESTS)/moved_cell.rpt \
	  || ! grep -q '^MISS: GatPoly.drawing 5/0 differs' $(GDS_LAYERS_TESTS)/moved_cell.rpt \
	  || ! grep -q '^MISS: sg13g2_nand2_1 at .* is in the old GDS only' $(GDS_LAYERS_TESTS)/moved_cell.rpt \
	  || ! grep -q '^MISS: sg13g2_nand2_1 at .* is in the new GDS only' $(GDS_LAYERS_TESTS)/moved_cell.rpt \
	  || grep -q '^MISS: Metal' $(GDS_LAYERS_TESTS)/moved_cell.rpt; then \
	  echo "gds-layers-fails: the comparison failed the moved cell for another reason" >&2; exit 1; fi

# Add a Metal3 rectangle
	$(PYTHON_EXE) tests/cases/add_metal_shape.py $(GDS_LAYERS_OLD) $(GDS_LAYERS_TESTS)/metal3.gds --layer 30/0
	@$(call GDS_LAYERS_CASE,metal3) || \
	  { grep '^MISS\|^gds-layers:' $(GDS_LAYERS_TESTS)/metal3.rpt; \
	  echo "gds-layers-fails: the comparison failed a change on Metal3 alone" >&2; exit 1; }
	@grep '^Metal3.drawing\|^gds-layers:' $(GDS_LAYERS_TESTS)/metal3.rpt
	@grep -q '^Metal3.drawing .* differs' $(GDS_LAYERS_TESTS)/metal3.rpt || \
	  { echo "gds-layers-fails: the comparison did not see the Metal3 rectangle" >&2; exit 1; }

# Move two macros, list one
	$(PYTHON_EXE) tests/cases/move_macros.py $(GDS_LAYERS_OLD) $(GDS_LAYERS_TESTS)/moved_macros.gds \
	  --at 10.08,784.24 --at 883.2,784.24 --step $(GDS_LAYERS_MOVE)
	@$(GDS_LAYERS) --moved $(GDS_LAYERS_MACRO):10.08,784.24:$(GDS_LAYERS_MOVE) $(GDS_LAYERS_TESTS)/moved_macros.gds \
	  $(GDS_LAYERS_OLD) > $(GDS_LAYERS_TESTS)/moved_macros.rpt 2> $(GDS_LAYERS_TESTS)/moved_macros.log; \
	  status=$$?; grep '^MISS\|^moved as listed\|^gds-layers:' $(GDS_LAYERS_TESTS)/moved_macros.rpt; \
	  if [ $$status -eq 0 ]; then echo "gds-layers-fails: the comparison passed a macro moved without a listing" >&2; exit 1; fi; \
	  if [ $$status -ne 1 ] \
	  || ! grep -q '^moved as listed: $(GDS_LAYERS_MACRO) from (10.08, 784.24) to (10.08, 784.87) um' $(GDS_LAYERS_TESTS)/moved_macros.rpt \
	  || ! grep -q '^MISS: $(GDS_LAYERS_MACRO) at 883.2,784.87 um .* is in the new GDS only' $(GDS_LAYERS_TESTS)/moved_macros.rpt \
	  || ! grep -q '^MISS: $(GDS_LAYERS_MACRO) at 883.2,784.24 um .* is in the old GDS only' $(GDS_LAYERS_TESTS)/moved_macros.rpt \
	  || ! grep -q '^MISS: NWell.drawing 31/0 differs' $(GDS_LAYERS_TESTS)/moved_macros.rpt \
	  || grep -q '^MISS: .*at 10.08' $(GDS_LAYERS_TESTS)/moved_macros.rpt; then \
	  echo "gds-layers-fails: the comparison did not tell the listed move from the other" >&2; exit 1; fi

# Stop on inputs that cannot be compared
	@rm -f $(GDS_LAYERS_TESTS)/missing.gds
	@$(call GDS_LAYERS_STOPS,missing,$(GDS_LAYERS_TESTS)/missing.gds,,does not exist)
	@head -c 1000000 $(GDS_LAYERS_OLD) > $(GDS_LAYERS_TESTS)/truncated.gds
	@$(call GDS_LAYERS_STOPS,truncated,$(GDS_LAYERS_TESTS)/truncated.gds,,cannot read new GDS)
	@$(call GDS_LAYERS_STOPS,no_top,$(GDS_LAYERS_TESTS)/metal3.gds,--top other_top,has no cell other_top)
	@echo "gds-layers-fails: the comparison failed the moved cell and the macro moved without a listing, took the listed move, stopped on the broken inputs and passed the Metal3 rectangle, as it must"
