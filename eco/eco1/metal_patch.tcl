# ============================================================================
# metal_patch.tcl : revision eco1 on the drop's spare cells
# ============================================================================
#
# Each part takes spares of the nearest clusters (61 and 63 by the status
# snapshot, 66 by the register file's read data and the result state, 72 by
# the result port)
# and reconnects the next state of one flop as old | term. The nets named
# here are the drop's, whose functions were read from its netlist:
#
#   net3763                          ~capture
#   net363                           pwrite, from its input buffer
#   net4707                          paddr[11:2] == ID (0x000), buffered
#   net4695                          paddr[11:2] == STATUS (0x008), buffered
#   _010244_                         ~busy (~(u_cfg_sync.req | ack_sync))
#   u_status_sync.status_out[0]      DONE of the snapshot
#   u_status_sync.status_out[18:3]   VERDICT of the snapshot
#   _005062_                         result state HEADER & ~skid_valid
#   net1939                          res_ready | ~res_valid, loads res_data
#   net1788                          u_input.error_kind, buffered
#   _021755_ _021795_                old next state of prdata[0] and [4]
#   _005069_ _005113_                old next state of res_data[26], skid_data[26]

# ----------------------------------------------------------------------------
# Revision: ID reads 0x494A0101
# ----------------------------------------------------------------------------
# The read load, capture & ~pwrite, is made again here from ~capture and
# pwrite, whose drivers are strong, because the drop's own copies of it are
# weak and at the slew limit already.
eco::use spare_66_nor2_1
eco::net eco1_read_load
eco::connect spare_66_nor2_1 A net3763
eco::connect spare_66_nor2_1 B net363
eco::connect spare_66_nor2_1 Y eco1_read_load

# prdata[0].D = old | (read load & index == ID)
eco::use spare_66_a21oi_0
eco::use spare_66_inv_0
eco::net eco1_id_n
eco::net eco1_id_d
eco::connect spare_66_a21oi_0 A1 eco1_read_load
eco::connect spare_66_a21oi_0 A2 net4707
eco::connect spare_66_a21oi_0 B1 _021755_
eco::connect spare_66_a21oi_0 Y  eco1_id_n
eco::connect spare_66_inv_0   A  eco1_id_n
eco::connect spare_66_inv_0   Y  eco1_id_d
eco::connect {u_regs.prdata[0]$_DFFE_PP0P_} D eco1_id_d

# ----------------------------------------------------------------------------
# Failed planes: STATUS[4]
# ----------------------------------------------------------------------------
# A plane is REPAIRED (4'd1) when v0 & ~v1 & ~v2 & ~v3. Planes 0 and 2 are
# compared by nor2, nand2, nor2, planes 1 and 3 by or2, a21oi with both A
# inputs joined (a nor2), and and2.
proc plane_repaired {cluster style bits out} {
    lassign $bits v0 v1 v2 v3
    set spare spare_${cluster}
    if {$style eq "nor"} {
        foreach cell {nor2_0 nand2_0 nor2_1} {
            eco::use ${spare}_$cell
        }
        eco::net ${out}_low
        eco::net ${out}_n
        eco::net $out
        eco::connect ${spare}_nor2_0  A $v1
        eco::connect ${spare}_nor2_0  B $v2
        eco::connect ${spare}_nor2_0  Y ${out}_low
        eco::connect ${spare}_nand2_0 A $v0
        eco::connect ${spare}_nand2_0 B ${out}_low
        eco::connect ${spare}_nand2_0 Y ${out}_n
        eco::connect ${spare}_nor2_1  A ${out}_n
        eco::connect ${spare}_nor2_1  B $v3
        eco::connect ${spare}_nor2_1  Y $out
    } else {
        foreach cell {or2_0 a21oi_0 and2_0} {
            eco::use ${spare}_$cell
        }
        eco::net ${out}_any
        eco::net ${out}_low
        eco::net $out
        eco::connect ${spare}_or2_0   A  $v1
        eco::connect ${spare}_or2_0   B  $v2
        eco::connect ${spare}_or2_0   X  ${out}_any
        eco::connect ${spare}_a21oi_0 A1 ${out}_any
        eco::connect ${spare}_a21oi_0 A2 ${out}_any
        eco::connect ${spare}_a21oi_0 B1 $v3
        eco::connect ${spare}_a21oi_0 Y  ${out}_low
        eco::connect ${spare}_and2_0  A  $v0
        eco::connect ${spare}_and2_0  B  ${out}_low
        eco::connect ${spare}_and2_0  X  $out
    }
}

proc verdict_bits {plane} {
    set bits {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend bits "u_status_sync.status_out\[[expr {3 + 4 * $plane + $bit}]\]"
    }
    return $bits
}

plane_repaired 61 nor [verdict_bits 0] eco1_repaired_0
plane_repaired 61 or  [verdict_bits 1] eco1_repaired_1
plane_repaired 63 nor [verdict_bits 2] eco1_repaired_2
plane_repaired 63 or  [verdict_bits 3] eco1_repaired_3

# Pairs of planes both REPAIRED, inverted
foreach {cluster a b out} {61 0 1 eco1_pair_01_n 63 2 3 eco1_pair_23_n} {
    eco::use spare_${cluster}_nand2_1
    eco::net $out
    eco::connect spare_${cluster}_nand2_1 A eco1_repaired_$a
    eco::connect spare_${cluster}_nand2_1 B eco1_repaired_$b
    eco::connect spare_${cluster}_nand2_1 Y $out
}

# done & ~busy, by the mux2 with its A0 left on the tie cell's low output
eco::use spare_61_mux2_0
eco::net eco1_done_ready
eco::connect spare_61_mux2_0 A0 spare_61_tie_a
eco::connect spare_61_mux2_0 A1 {u_status_sync.status_out[0]}
eco::connect spare_61_mux2_0 S  _010244_
eco::connect spare_61_mux2_0 X  eco1_done_ready

# ~(some plane not REPAIRED & done & ~busy), driven to the register file by
# the cluster's buf_4
eco::use spare_61_o21ai_0
eco::use spare_61_buf_0
eco::net eco1_failed_n
eco::net eco1_failed_n_buf
eco::connect spare_61_o21ai_0 A1 eco1_pair_01_n
eco::connect spare_61_o21ai_0 A2 eco1_pair_23_n
eco::connect spare_61_o21ai_0 B1 eco1_done_ready
eco::connect spare_61_o21ai_0 Y  eco1_failed_n
eco::connect spare_61_buf_0   A  eco1_failed_n
eco::connect spare_61_buf_0   X  eco1_failed_n_buf

# prdata[4].D = old | (read load & index == STATUS & failed)
foreach cell {nand2_0 nor2_0 or2_0} {
    eco::use spare_66_$cell
}
eco::net eco1_status_load_n
eco::net eco1_status4_term
eco::net eco1_status4_d
eco::connect spare_66_nand2_0 A  net4695
eco::connect spare_66_nand2_0 B  eco1_read_load
eco::connect spare_66_nand2_0 Y  eco1_status_load_n
eco::connect spare_66_nor2_0  A  eco1_status_load_n
eco::connect spare_66_nor2_0  B  eco1_failed_n_buf
eco::connect spare_66_nor2_0  Y  eco1_status4_term
eco::connect spare_66_or2_0   A  _021795_
eco::connect spare_66_or2_0   B  eco1_status4_term
eco::connect spare_66_or2_0   X  eco1_status4_d
eco::connect {u_regs.prdata[4]$_DFFE_PP0P_} D eco1_status4_d

# ----------------------------------------------------------------------------
# Error kind: header bit 26
# ----------------------------------------------------------------------------
# The header is pushed in state HEADER when the skid register is free, into
# the skid register and, when the port takes it, into res_data. The term is
# made by cluster 66, beside the state decode, and driven to the result port
# by its buf_4.
foreach cell {and2_0 buf_0} {
    eco::use spare_66_$cell
}
foreach cell {or2_0 a21oi_0 inv_0} {
    eco::use spare_72_$cell
}
eco::net eco1_kind_push_local
eco::net eco1_kind_push
eco::net eco1_skid26_d
eco::net eco1_res26_n
eco::net eco1_res26_d

# The error kind's copy by the status snapshot is driven on by cluster 63's
# buf_4, 0.5 mm short of the result port
eco::use spare_63_buf_0
eco::net eco1_error_kind
eco::connect spare_63_buf_0   A  net1788
eco::connect spare_63_buf_0   X  eco1_error_kind

eco::connect spare_66_and2_0  A  _005062_
eco::connect spare_66_and2_0  B  eco1_error_kind
eco::connect spare_66_and2_0  X  eco1_kind_push_local
eco::connect spare_66_buf_0   A  eco1_kind_push_local
eco::connect spare_66_buf_0   X  eco1_kind_push

# skid_data[26].D = old | kind_push
eco::connect spare_72_or2_0   A  _005113_
eco::connect spare_72_or2_0   B  eco1_kind_push
eco::connect spare_72_or2_0   X  eco1_skid26_d
eco::connect {u_result.skid_data[26]$_DFFE_PP_} D eco1_skid26_d

# res_data[26].D = old | (take & kind_push)
eco::connect spare_72_a21oi_0 A1 net1939
eco::connect spare_72_a21oi_0 A2 eco1_kind_push
eco::connect spare_72_a21oi_0 B1 _005069_
eco::connect spare_72_a21oi_0 Y  eco1_res26_n
eco::connect spare_72_inv_0   A  eco1_res26_n
eco::connect spare_72_inv_0   Y  eco1_res26_d
eco::connect {u_result.res_data[26]$_DFFE_PP_} D eco1_res26_d
