# Vidin-BPM memory BIST mode

source constraints/func.sdc

# During BIST the macros take address, data and controls from their BIST
# pins, so the checks on those pins apply and the functional ones do not.
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
