# lmu_top_48k layout settings

# Floorplan: two rows of three slices
set slices_per_row 3

# The die's centre lies over the middle column, so the neighbor bus crosses over the
# channel east of it, clear of the supply stubs of the middle slices
set nbr_channel 1

# Power grid: M8 and M9 over the slice rows carry VSS and VDD_SW alone, and M8 over the spine VDD and VSS,
# at two thirds of the released pitch, since VDD has no load over the rows and VDD_SW none in the spine
set slice_row_pitch 7.2

# Scan: rebuilt flops go back into the neighbor fences and column zones
set scan_keep_groups 1
