# PATCH ROUNDS (flow/common/eco_slacks.tcl, scripts/eco_plan.py, flow/common/eco_patch.tcl)
# Slacks within 60 ps are listed. Setup keeps 8 ps. Hold keeps 8 ps on paths from input ports,
# since flat timing read hold 4 to 6 ps worse than a block alone at its crossings, and only has to
# meet inside the level. An inserted BUFx2 is planned at 8 ps at FF at least and 24 ps at SS at
# most (one BUFx2 ahead of a data pin read 20 to 22 ps at SS in the slice). A removed hold buffer
# takes twice its own FF delay off the hold slack, as the fast session reads it on the hold path
# (20 ps where it has none): in the first front-end round one removal planned at 18 ps cost 33.5.
# It gives 15 ps of setup at SS at least. A net whose slew at a sink is within
# 3% of the 320 ps Liberty limit gets a split, or a BUFx4 repeater where a buffer does not drive it
# or it has fewer than four sinks. A BUFx2 or BUFx3 that takes more than PATCH_WEAK_DELAY_PS on a
# missed setup path goes one drive up. That is off in the partitions: in the front end, three
# buffers with more than 8 pins each went one drive up and the configuration read path became 20 ps
# worse, since their drivers are weak gates (run F08). The top sets 80 ps.
PATCH_WEAK_DELAY_PS ?= 1000000
PATCH_SLACK_VARS = ECO_SLACK_WINDOW_PS=60 ECO_SLEW_FRACTION=0.97 ECO_SLEW_LIMIT_PS=320 ECO_WEAK_DELAY_PS=$(PATCH_WEAK_DELAY_PS)
PATCH_PLAN_ARGS = --window 60 --setup-keep 8 --hold-keep 8 --hold-keep-inside 0 --buffer-fast-min 8 \
	--buffer-slow-max 24 --buffer-fast-max 20 --buffer-slow-min 15 --removal-factor 2
