# Layout settings of the 1.1 GHz speed grade, on top of flow/settings.tcl and flow/compact_settings.tcl
