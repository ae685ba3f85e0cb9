# Power grid

set rail_width 0.018

set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0

# Three pairs of straps under each bump row and column, 15.4 um in all; wider
# straps lose the second and third pair's power strap in the grid builder
set top_width 1.2
set top_spacing 1.0
set top_pairs 3
set top_pair_pitch 6.0

set bank_m5_width 0.12
set bank_m5_spacing 0.072
set bank_m5_pitch 2.4
set bank_m5_offset 0.6
set bank_halo {0 0 0 0}
set bank_master_regex {fakeram7_64x28}

set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0
set bump_points_per_strap 3

set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# Five more pairs in each gap between bump bands, 6.25 um apart
set mesh_steps {3 4 5 6 7}
set mesh_step 6.25
