# laypnr's setup repair weighs area against period; an in-place timing round spends area freely, so a percent of
# period is worth 20 percent of area here. Revision F's round stopped on the whole design once its worst endpoint,
# scan_out[57] behind 21 buffers that were all BUFx12f SLVT already, could gain no more; -close_reachable goes on with
# the endpoints that can still reach the margin.
set_opt_config -area_per_period 20 -close_reachable 1
