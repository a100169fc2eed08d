# Layout tool settings of the 1.3 GHz speed grade, included by fast/grade.mk
# The grade's outline leaves room for cells, so repair may buy speed with area
# (20% of cell area for 1% of the period), close every end within reach when
# the worst one can't, and take more rounds.
PNR_EFFORT := high
PNR_AREA_PER_PERIOD := 20
PNR_CLOSE_REACHABLE := 1
export PNR_EFFORT PNR_AREA_PER_PERIOD PNR_CLOSE_REACHABLE
PNR_GRADE_SETTINGS := effort=$(PNR_EFFORT) area_per_period=$(PNR_AREA_PER_PERIOD) close_reachable=$(PNR_CLOSE_REACHABLE)
