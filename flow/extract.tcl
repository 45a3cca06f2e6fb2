# Extraction of a routed DEF with OpenROAD's extractor, for the flow's last
# timing, the timing models and the ECO stage
#
# The layout tool's own extractor read hold at FF 4 ps better than sign-off
# on the same routed block (release 1.1), so the flow extracts as sign-off
# does: OpenROAD's extractor on the DEF, with the platform's rules and its
# via resistances, which the technology LEF lacks.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(EXTRACT_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Via resistances
# Ohms a cut, the platform's values (setRC.tcl gives them in kilohms for
# estimates); V9 takes V8's value, which the platform leaves out.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# One file for each name asked for, the same parasitics under each corner's
# name
foreach path $::env(EXTRACT_SPEF) { write_spef $path }
