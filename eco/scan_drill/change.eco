# Drill of the stage's scan joining and hold buffers
#
# A free-running spare flop copies comp_bank_delay[0] and drives only its scan
# link. Run with SCAN_HOLD_MARGIN_PS above the links' slack, so that the stage
# must put spare buffers in front of them. It is not part of a release.

spare copy flop core_clk at spare_01_flop_0
scan copy
connect copy/D _2409_
connect copy/QN new:eco_scan_drill_copy
