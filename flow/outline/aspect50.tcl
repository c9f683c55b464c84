# Outline choices of the 5:1 strip (581.85 x 115.56 um)

# Lane, drawn as lane 0, sizes in microns
# The band takes the lane to 428 rows. Bank 3 faces the pin channel with its
# queue, so the east channel serves bank 2 alone and narrows to its mouth.
set lane_band 31.44
set lane_middle_channel 9.0
set lane_east_channel 4.5
set lane_pin_channel 34.0
set lane_column_orient {MY R0 MY MY}

# The north row is turned upside down, so that bank 2's north macro, whose
# channel has no rows, takes its clock and write data from the band
set lane_north_turned 1

# The lengths macros stand back from bank 3, whose queue sits in front of
# its pins. At 7.2 um the passage between them kept the 6 um of rows that
# the tap stage needs, but the detailed route stopped at 39 violations,
# most at the mouth of the passage beside the south lengths macro, where
# everything below it turns north.
set lane_lengths_setback 9.0

# Parser core width, the centre column less the parser's own margins
set parser_width 63.504
