# Hold repair that pads only the ends under the margin. By default laypnr's repair_timing -hold also
# keeps slack in hand at ends that already meet the margin, which filled the final top's DAC paths
# with about 3,000 buffers that no end needed (-hold_missed_only turns that off).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
