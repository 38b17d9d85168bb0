$(E_SOURCE)/applied: eco/apply.sh $(E_PATCHES) $(C_ORIGINALS) $(wildcard model/*.m)
	bash eco/apply.sh $(E_SOURCE) $(E_PATCHES)

$(E_SOURCE)/%: $(E_SOURCE)/applied ;

.PHONY: stepping-e-source
stepping-e-source: $(E_SOURCE)/applied
