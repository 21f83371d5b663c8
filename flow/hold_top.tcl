# Hold repair at the top with a delay cell

# Nearly all of the top's hold padding is on the tile-in bits, about 60 ps a bit at FF, because the 5%
# derates apply to the whole insertion on both sides of a port budget. An HB3xp67 gives 30.9 ps at FF in
# 0.324 um of row against a BUFx2's 13.7 ps in 0.27 um, so a bit takes two or three cells instead of five
# to seven. The cell is allowed for hold repair only and stays barred for every other repair.
if {[info commands repair_hold_with_buffers] eq ""} {
  rename repair_hold repair_hold_with_buffers
  proc repair_hold {margin} {
    unset_dont_use $::hold_delay_cells
    repair_hold_with_buffers $margin
    set_dont_use $::hold_delay_cells
  }
}
