# ==============================================================================
# finish.tcl  Final layout, netlist, GDS and parasitics of the partition
# ==============================================================================
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(LAYOUT_OUT)

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------
write_def     $out/rp3a_link.def
write_verilog $out/rp3a_link.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef    $out/rp3a_link.spef

# ------------------------------------------------------------------------------
# GDS and abstract
# ------------------------------------------------------------------------------
# The layer map and the LEFs come from a run-time copy of the platform's
# technology file, whose LEF paths are absolute, so the vias survive a DEF
# streamed from any folder.
exec klayout -zz \
    -rd design_name=rp3a_link \
    -rd in_def=$out/rp3a_link.def \
    -rd in_files=$::env(LAYOUT_GDS_CELLS) \
    -rd tech_file=$::env(LAYOUT_LYT) \
    -rd layer_map= \
    -rd seal_file= \
    -rd out_file=$out/rp3a_link.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

write_abstract_lef -bloat_occupied_layers $out/rp3a_link.lef
