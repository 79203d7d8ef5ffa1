# electrical limits of synthesis
# The layout's repair works to each pin's Liberty limits less 10 % (repair_design -slew_margin 10
# -cap_margin 10), and sets no fanout limit. Synthesis takes only design-wide limits, so it gets the
# slow corner's 320 ps transition limit less those 10 %. The kit's capacitance limits grow with the
# drive strength (23 fF for a x1 output to 1.5 pF), which one design-wide value can't follow, and a
# net inside the transition limit is inside its driver's capacitance limit as well.
set_max_transition 288 [current_design]
