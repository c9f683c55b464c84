# Outline choices of the 5.5:1 strip (616.302 x 111.24 um)

# Lane, drawn as lane 0, sizes in microns
set lane_band 26.0
set lane_middle_channel 9.0
set lane_east_channel 12.0
set lane_pin_channel 31.0
set lane_column_orient {MY R0 MY R0}
set lane_north_turned 0
set lane_lengths_setback 0.0

# Parser core width, the centre column less the parser's own margins
set parser_width 80.028
