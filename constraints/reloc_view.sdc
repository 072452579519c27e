set reloc_mode view
source constraints/reloc.sdc
