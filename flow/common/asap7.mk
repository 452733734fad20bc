# -----------------------------------------------------------------------------
# asap7.mk : kit views and cell choices for both levels
# -----------------------------------------------------------------------------

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# =============================================================================
# Standard cells
# =============================================================================
# Synthesis maps to RVT and LVT. SLVT is left to timing repair in layout,
# which swaps only cells on late paths, to keep its share under 25% of cells.

SYNTH_VTS  := R L
LAYOUT_VTS := R L SL

CELL_GROUPS  = SEQ_%VT_$(1)_nldm_220123.lib \
               INVBUF_%VT_$(1)_nldm_220122.lib.gz \
               SIMPLE_%VT_$(1)_nldm_211120.lib.gz \
               AO_%VT_$(1)_nldm_211120.lib.gz \
               OA_%VT_$(1)_nldm_211120.lib.gz

cell_libs = $(foreach vt,$(2),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(call CELL_GROUPS,$(1)))))

SYNTH_LIBS_SS := $(call cell_libs,SS,$(SYNTH_VTS))
CELL_LIBS_SS  := $(call cell_libs,SS,$(LAYOUT_VTS))
CELL_LIBS_TT  := $(call cell_libs,TT,$(LAYOUT_VTS))
CELL_LIBS_FF  := $(call cell_libs,FF,$(LAYOUT_VTS))
CELL_LEFS     := $(foreach vt,$(LAYOUT_VTS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The scan swap needs a twin for every flop, so synthesis may not use
# DFFHQx4, the falling-edge and asynchronous flops or latches. Scan flops and
# clock gates enter only by the swap and by instantiation. Layout keeps the
# platform's own bars and adds DFFHQx4.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =============================================================================
# Macros
# =============================================================================

MACRO_NAMES := fakeram_256x128 fakeregfile_128x64
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(ASAP7_LIB)/$(m).lib)
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(ASAP7_LEF)/$(m).lef)
