# laypnr's setup repair weighs area against period and stopped revision F's round 34 ps short of its margin, with
# three times the cells' area free; an in-place timing round spends area freely, so a percent of period is worth 20
# percent of area here
set_opt_config -area_per_period 20
