# Rows around macros

# Cut rows under macros and drop the slivers left in narrow channels,
# whose rails no strap can reach
cut_rows -row_min_width 20
