# Spare cell settings

# Cluster mix
# The library has no 2:1 mux, so AO22 stands in for one, with a spare
# inverter on its select. XOR2x2 is narrower than XOR2x1.
set spare_mix {
    INVx1_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    XOR2x2_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
}

# Tie cells
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 8

# Reach and pitch
# A cluster takes 2.07 um2 with its ties. The partitions' pitches give about
# 1.5% of their cell area in spares, as near as whole grid points allow. The
# top's cells lie thinly along channels, so its pitch is the largest that
# keeps a cell midway between four points in reach (40 um times root 2),
# which comes to about 2%.
set spare_reach 40.0
set spare_pitch [dict create row_encoder 20.0 stream_writer 24.0 cabac_array 56.0]

# Holes
# A cell farther than the patch reach from every spare gets a cluster of its
# own, which keeps a margin under the reach at the edges and beside blocks.
set spare_patch_reach 36.0
set spare_patch_limit 4

# Windows of one cluster, width in um by rows
# A cluster takes the first window that holds it. The taller ones fit the
# narrow channels between SRAMs, where the first is too full.
set spare_windows {{5.4 10} {5.4 20} {2.7 40}}

# Regions with clusters of their own
# Each entry is a name, a list of instance name patterns and a pitch in um.
# A region's clusters take the region mix where one is given. The top's
# counters, read multiplexer and held read data get full clusters with x2
# gates and BUFx4, because the D change lands there and the grid's x1 spares
# lie too far apart to drive its nets within the 90 ps transition limit. The
# D change also decodes the held address and the crossing's commit, so the
# held address and write flag and the crossing's handshake registers get
# full clusters too. A decode then sits beside the registers that it reads,
# and only its result has to cross the top, on a chain of spare buffers. The
# grid takes one gate of each type and drive and a second BUFx4 for such
# chains. A region cluster takes three BUFx4, because the decodes' taps and
# the chains that start beside them compete for the same cluster.
# The counters' region has a 28 um pitch, the largest that keeps every
# point within the D mapping's 20 um reach of one, because the counters
# spread over 120 um or more and a 20 um pitch took the top past 2.2% of
# its cell area. The top's region clusters carry no spare flop, since a
# metal fix of the top adds no register.
set spare_regions {}
set spare_region_mix {}
set spare_region_least {}
set spare_region_link 0
if {$level eq "cabac_array"} {
    set spare_mix {
        INVx1_ASAP7_75t_L 1
        INVx2_ASAP7_75t_L 1
        NAND2x1_ASAP7_75t_L 1
        NAND2x2_ASAP7_75t_L 1
        NOR2x1_ASAP7_75t_L 1
        NOR2x2_ASAP7_75t_L 1
        AOI21x1_ASAP7_75t_L 1
        OAI21x1_ASAP7_75t_L 1
        BUFx4_ASAP7_75t_L 2
    }
    set spare_regions {
        registers {u_cfg_regs.* u_ring_crossing.held_rdata*} 28.0
        address {u_ring_crossing.held_addr* u_ring_crossing.held_write*} 20.0
        handshake {u_ring_crossing.u_request_sync.* u_ring_crossing.u_ring_reset_sync.* u_ring_crossing.armed*
            u_ring_crossing.acknowledge* u_ring_crossing.held_error*} 20.0
    }

    # Give the counters six clusters and the held address two at least
    # The D change taps about a dozen nets at the counters, each through a
    # buffer by its driver, and a region cluster holds three. The held
    # address's decodes start the chains that carry the change to the
    # counters. Where the placer packs either region into few points, its
    # clusters ran out of the decodes' gates and the chains' first buffers.
    set spare_region_least {registers 6 address 2}

    # Link the region clusters for chains of spare buffers
    # The crossing's commit and held address meet in decodes whose results
    # go to the counters, and the placer can put the held address 60 um or
    # more from the handshake registers. A BUFx4 drives 70 um, so the region
    # clusters are linked at 60 um, which leaves room for the loads' spread
    # around a cluster.
    set spare_region_link 60.0
    set spare_region_mix {
        INVx1_ASAP7_75t_L 1
        INVx2_ASAP7_75t_L 1
        NAND2x1_ASAP7_75t_L 1
        NAND2x2_ASAP7_75t_L 1
        NOR2x1_ASAP7_75t_L 1
        NOR2x2_ASAP7_75t_L 1
        AOI21x1_ASAP7_75t_L 1
        OAI21x1_ASAP7_75t_L 1
        BUFx4_ASAP7_75t_L 3
        AO22x1_ASAP7_75t_L 1
        XOR2x2_ASAP7_75t_L 1
    }
}
