# Wire values of the top's long nets: over the partitions only M6 and M7 are
# open, and the streams between the centre column and the lanes run there
set_wire_rc -signal -layers {M6 M7}
