# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit

# EQUIVALENCE
# eqcheck refuses a path through the build link, so it runs in the real folder.
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix -D ,$(DEFINES))
EQUIVALENCE = eqcheck --config

# VERSIONS
TOOL_VERSIONS = gatesyn --version && laypnr -version && poppy --version && eqcheck --version && signoff --version

# The timer's warnings for a name that matches nothing and for an exception
# left with an empty list.
UNMATCHED_CONSTRAINT = STA-0(349|351|361|363|366|471)

# TOOLS PRESENT
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff; do \
	    command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# ECO PATCH MAPPING
# Maps the ECO's patch module onto the spare cells alone.
ECO_MAP = tools/eco_map.sh
