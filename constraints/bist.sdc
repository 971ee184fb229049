# Vidin-BPM memory BIST mode

source constraints/func.sdc

# During BIST the macros take address, data and controls from their BIST
# pins. Their timing views tie no check to A_BIST_EN, so both sets stay timed.
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
