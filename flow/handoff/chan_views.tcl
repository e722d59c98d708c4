# jannu_chan timing view of one corner on sign-off's extraction, for the top's model

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set suffix [string tolower $corner]

source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
read_def $::env(CHAN_FINAL)/jannu_chan.def
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
# The top's trees give ck_half and ck_qtr their trunk offsets, so the view carries none.
unset_clock_latency -source [get_clocks {ck_half ck_qtr}]
set_propagated_clock [all_clocks]

write_timing_model -library_name jannu_chan_$suffix $::env(MODEL_DIR)/jannu_chan_$suffix.lib
