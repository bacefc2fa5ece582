# Spare-cell pool

# General clusters
# Every cluster holds one cell of each kind. Logic spares are LVT, the strong buffer and inverter SLVT for a fix on
# a near-critical path, and the flip-flops RVT like the level's own registers.
set spare_general_cells {
    inv        INVx2_ASAP7_75t_L
    inv_strong INVx4_ASAP7_75t_SL
    buf        BUFx2_ASAP7_75t_L
    buf_strong BUFx6f_ASAP7_75t_SL
    nand2      NAND2x1_ASAP7_75t_L
    nor2       NOR2x1_ASAP7_75t_L
    ao21       AO21x1_ASAP7_75t_L
    ao22       AO22x1_ASAP7_75t_L
    oa21       OA21x2_ASAP7_75t_L
    oa22       OA22x2_ASAP7_75t_L
    xor2       XOR2x2_ASAP7_75t_L
    sdff       SDFHx1_ASAP7_75t_R
}

# The top's synchronizers and ECO registers are flip-flops without a scan input.
if {$spare_level eq "top"} {
    lappend spare_general_cells dff DFFHQNx1_ASAP7_75t_R
}

# Arithmetic clusters, over the level's full adders
set spare_arithmetic_cells {
    fa  FAx1_ASAP7_75t_L
    maj MAJx2_ASAP7_75t_L
}

# Cluster counts
# Both revisions of a level hold the same clusters, placed by each revision's own logic.
set spare_general_clusters [dict get {partition 36 top 32} $spare_level]
set spare_arithmetic_clusters 12

# Of these, the clusters first placed at the cells farthest from the others
set spare_general_outlying 4
set spare_arithmetic_outlying 2

# Ties
# A general cluster's inputs hang on two tie cells, the first half of its kinds on one and the rest on the other.
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_general_ties 2
set spare_arithmetic_ties 1

# Cells left out of the clusters
# The top's port buffers at the die's edges stand in rows of their own, one buffer wide and full, so no spare fits
# beside them. Their nearest spares stand in the spine.
set spare_skipped_cells [dict get {partition {} top {*_port_buffer}} $spare_level]

# Clustering
# Cells are counted in square bins of this side, in um, before the cluster centres are sought.
set spare_bin 2.0
set spare_iterations 60
