# SIGN-OFF'S EXTRACTION
# extract DEF,SPEF,LEFS,LOG: OpenROAD's extraction of a routed DEF with the
# platform's rules, as sign-off extracts
EXTRACT_VERSION = $(shell openroad -version 2>/dev/null | head -1)
extract = CELL_LEFS="$(3)" DEF=$(1) SPEF=$(2) openroad -no_init -no_splash -threads $(THREADS) -exit \
  flow/lib/extract.tcl > $(4) 2>&1 || { tail -20 $(4); rm -f $(2); exit 1; }
