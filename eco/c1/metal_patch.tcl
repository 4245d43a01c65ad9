# ============================================================================
# metal_patch.tcl : revision c1 on c0's spare cells
# ============================================================================
#
# Each plane's ECC use flag is the spare flop of the cluster beside its span
# filter, made a scan cell by the cluster's mux2 and spliced into the chain
# behind the filter's decision register. The nets named here are c0's, read
# from its routed netlist:
#
#   count_valid, count_last           span decision, registers of each filter
#   span_fails[2:0] D                 span_total[2:0]
#   net6223 net6222 net18031          span_total <= allowance (planes 0, 1, 3)
#   net16667 net1854 net8322          start_q (planes 0, 1, 3)
#   _01776_                           ~(decision & span_total <= allowance & ~start_q), plane 2
#   net12081                          start_q, plane 2
#   net16222                          stream_error of the input stage, buffered
#   net16285                          not the header push of the result unit
#   _01693_                           ~skid_valid
#   _27934_                           old next state of res_data[27]
#   net327                            pwrite, from its input buffer
#   _27756_                           paddr[11:2] != ID (0x000)
#   net19430                          old next state of prdata[0], after its hold buffer
#   net1631                           pready & penable, where prdata holds

# ----------------------------------------------------------------------------
# Revision: ID reads 0x494A0301
# ----------------------------------------------------------------------------
# prdata's gate is open through the whole access, and its next state holds
# where net1631 is high (pready & penable, the access phase). Bit 0 takes
# old ^ (~net1631 & ~pwrite & index == ID): the old value is 0 wherever the
# term is 1, because c0's ID has bit 0 clear.
foreach cell {or2_0 nor2_1 xor2_0} {
    eco::use spare_66_$cell
}
eco::net c1_id_read_n
eco::net c1_id_read
eco::net c1_prdata0_d
eco::connect spare_66_or2_0  A net327
eco::connect spare_66_or2_0  B _27756_
eco::connect spare_66_or2_0  X c1_id_read_n
eco::connect spare_66_nor2_1 A net1631
eco::connect spare_66_nor2_1 B c1_id_read_n
eco::connect spare_66_nor2_1 Y c1_id_read
eco::connect spare_66_xor2_0 A net19430
eco::connect spare_66_xor2_0 B c1_id_read
eco::connect spare_66_xor2_0 X c1_prdata0_d
eco::connect {u_regs.prdata[0]$_DFFE_PP0P_} D c1_prdata0_d

# ----------------------------------------------------------------------------
# Span filter of each plane
# ----------------------------------------------------------------------------
proc filter_register {plane} {
    return "g_lane\[$plane\].u_lane.u_ecc_filter.span_clear\$_DFFE_PP0P_"
}

proc filter_net {plane name} {
    return "g_lane\[$plane\].u_lane.u_ecc_filter.$name"
}

proc pin_net {inst pin} {
    return [[[eco::find_iterm $inst $pin] getNet] getName]
}

# Any fail in the span: span_total[2:0] != 0, inverted. Where the flag's
# cluster is far off, the any cluster's buffer drives the result to it.
proc span_any_n {cluster plane totals {buffered 0}} {
    lassign $totals total0 total1 total2
    set spare spare_$cluster
    eco::use ${spare}_or2_0
    eco::use ${spare}_nor2_0
    eco::net c1_any01_$plane
    eco::net c1_none_$plane
    eco::connect ${spare}_or2_0  A $total0
    eco::connect ${spare}_or2_0  B $total1
    eco::connect ${spare}_or2_0  X c1_any01_$plane
    eco::connect ${spare}_nor2_0 A c1_any01_$plane
    eco::connect ${spare}_nor2_0 B $total2
    if {$buffered} {
        eco::use ${spare}_buf_0
        eco::net c1_none_local_$plane
        eco::connect ${spare}_nor2_0 Y c1_none_local_$plane
        eco::connect ${spare}_buf_0  A c1_none_local_$plane
        eco::connect ${spare}_buf_0  X c1_none_$plane
    } else {
        eco::connect ${spare}_nor2_0 Y c1_none_$plane
    }
}

# Scan cell: the mux2 ahead of D, the flop on a register-level leaf of the
# lane gate (the filter register's own, unless named) and on the filter
# register's reset, and the chain hop behind that register taken through
# the flop. The cluster's buf_4 drives the flag towards the result unit, so
# that the flop's Q stays local.
proc flag_register {cluster plane next_state {clock ""}} {
    set spare spare_$cluster
    set filter [filter_register $plane]
    set hop [lindex [dict get $::c1_hops $plane] 0]
    if {$clock eq ""} {
        set clock [pin_net $filter CLK]
    }
    eco::use ${spare}_mux2_0
    eco::use ${spare}_dfrtp_0
    eco::use ${spare}_buf_0
    eco::net c1_flag_d_$plane
    eco::net c1_ecc_used_$plane
    eco::net c1_flag_$plane
    eco::connect ${spare}_mux2_0  A0 $next_state
    eco::connect ${spare}_mux2_0  A1 [pin_net $filter Q]
    eco::connect ${spare}_mux2_0  S  [pin_net $filter SCE]
    eco::connect ${spare}_mux2_0  X  c1_flag_d_$plane
    eco::connect ${spare}_dfrtp_0 D       c1_flag_d_$plane
    eco::connect ${spare}_dfrtp_0 CLK     $clock
    eco::connect ${spare}_dfrtp_0 RESET_B [pin_net $filter RESET_B]
    eco::connect ${spare}_dfrtp_0 Q       c1_ecc_used_$plane
    eco::connect $hop SCD c1_ecc_used_$plane
    eco::connect ${spare}_buf_0   A c1_ecc_used_$plane
    eco::connect ${spare}_buf_0   X c1_flag_$plane
}

# The hop behind each filter register, whose scan input the flag takes
set c1_hops [dict create \
    0 {{g_lane[0].u_lane.u_ecc_filter.span_fails[6]$_DFFE_PP_}} \
    1 {{g_lane[1].u_lane.u_ecc_filter.count_valid$_DFF_PP0_}} \
    2 {{g_lane[2].u_lane.u_ecc_filter.line_flags[25]$_DFFE_PP_}} \
    3 {{g_lane[3].u_lane.u_ecc_filter.span_fails[3]$_DFFE_PP_}}]

# Planes 0, 1 and 3: the decision register's next state is an a41o of
# (span_total <= allowance, count_last, count_valid, ~start_q), and the
# compare comes last of these. The flag loads ~start_q & (flag | set), with
# set = decision & any & within, by an a21oi of ~flag and ~set, so that the
# compare passes a nand2, the a21oi and the scan mux alone. The decision may
# be made in another cluster than the flag's, nearer the filter's logic.
proc flag_a21oi {cluster logic_cluster plane within start {clock ""}} {
    set spare spare_$cluster
    set logic spare_$logic_cluster
    foreach cell {nand2_0 nor2_1 nand2_1} {
        eco::use ${logic}_$cell
    }
    eco::use ${spare}_inv_0
    eco::use ${spare}_a21oi_0
    foreach name {decision_n decision_any set_n flag_n next} {
        eco::net c1_${name}_$plane
    }
    eco::connect ${logic}_nand2_0 A  [filter_net $plane count_valid]
    eco::connect ${logic}_nand2_0 B  [filter_net $plane count_last]
    eco::connect ${logic}_nand2_0 Y  c1_decision_n_$plane
    eco::connect ${logic}_nor2_1  A  c1_decision_n_$plane
    eco::connect ${logic}_nor2_1  B  c1_none_$plane
    eco::connect ${logic}_nor2_1  Y  c1_decision_any_$plane
    eco::connect ${logic}_nand2_1 A  c1_decision_any_$plane
    eco::connect ${logic}_nand2_1 B  $within
    eco::connect ${logic}_nand2_1 Y  c1_set_n_$plane
    flag_register $cluster $plane c1_next_$plane $clock
    eco::connect ${spare}_inv_0   A  c1_ecc_used_$plane
    eco::connect ${spare}_inv_0   Y  c1_flag_n_$plane
    eco::connect ${spare}_a21oi_0 A1 c1_flag_n_$plane
    eco::connect ${spare}_a21oi_0 A2 c1_set_n_$plane
    eco::connect ${spare}_a21oi_0 B1 $start
    eco::connect ${spare}_a21oi_0 Y  c1_next_$plane
}

proc span_totals {plane} {
    set totals {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend totals [pin_net "g_lane\[$plane\].u_lane.u_ecc_filter.span_fails\[$bit\]\$_DFFE_PP_" D]
    }
    return $totals
}

# Plane 0 in cluster 40 beside its filter
span_any_n 40 0 [span_totals 0]
flag_a21oi 40 40 0 net6223 net16667

# Plane 1: the span sum lies by cluster 07 and the decision by cluster 16.
# Its filter register's leaf runs 360 um off along the edge, so the flag
# takes leaf 7 of the same lane gate, which holds cluster 16.
span_any_n 07 1 [span_totals 1] 1
flag_a21oi 16 16 1 net6222 net1854 clknet_leaf_7__00518_

# Plane 3: the decision is made in cluster 45 beside the filter, whose
# other cells are walled in, and the flag in cluster 38
span_any_n 45 3 [span_totals 3]
flag_a21oi 38 45 3 net18031 net8322

# Plane 2: the decision register's next state is a nand2 whose input
# _01776_ is low exactly when the register takes a set bit, ~start_q
# included. The flag loads (flag & ~start_q) | (~_01776_ & any), by an o21ai
# of (_01776_ | none) and ~(flag & ~start_q). start_q is taken ahead of its
# last buffer, a buf_1.
span_any_n 46 2 [span_totals 2]
foreach cell {inv_0 nand2_0 o21ai_0} {
    eco::use spare_46_$cell
}
foreach name {not_start hold_n next} {
    eco::net c1_${name}_2
}
eco::connect spare_46_inv_0   A  net12081
eco::connect spare_46_inv_0   Y  c1_not_start_2
flag_register 46 2 c1_next_2
eco::connect spare_46_nand2_0 A  c1_ecc_used_2
eco::connect spare_46_nand2_0 B  c1_not_start_2
eco::connect spare_46_nand2_0 Y  c1_hold_n_2
eco::connect spare_46_o21ai_0 A1 _01776_
eco::connect spare_46_o21ai_0 A2 c1_none_2
eco::connect spare_46_o21ai_0 B1 c1_hold_n_2
eco::connect spare_46_o21ai_0 Y  c1_next_2

# Plane 1's flag crosses 1.2 mm to the result unit: clusters 44 and 37
# repeat it
eco::use spare_44_buf_0
eco::use spare_37_buf_0
eco::net c1_flag_mid_1
eco::net c1_flag_far_1
eco::connect spare_44_buf_0 A c1_flag_1
eco::connect spare_44_buf_0 X c1_flag_mid_1
eco::connect spare_37_buf_0 A c1_flag_mid_1
eco::connect spare_37_buf_0 X c1_flag_far_1

# ----------------------------------------------------------------------------
# Header bit 27
# ----------------------------------------------------------------------------
# The current plane's flag: planes 0 and 2 by cluster 53, 1 and 3 by
# cluster 51, then by plane[0] in cluster 57 beside the plane register,
# whose buf_4 drives plane[1] to the other two
eco::use spare_53_mux2_0
eco::use spare_51_mux2_0
eco::use spare_57_mux2_0
eco::use spare_57_buf_0
eco::net c1_plane1
eco::connect spare_57_buf_0 A {u_result.plane[1]}
eco::connect spare_57_buf_0 X c1_plane1
eco::net c1_flag_even
eco::net c1_flag_odd
eco::net c1_flag
eco::connect spare_53_mux2_0 A0 c1_flag_0
eco::connect spare_53_mux2_0 A1 c1_flag_2
eco::connect spare_53_mux2_0 S  c1_plane1
eco::connect spare_53_mux2_0 X  c1_flag_even
eco::connect spare_51_mux2_0 A0 c1_flag_far_1
eco::connect spare_51_mux2_0 A1 c1_flag_3
eco::connect spare_51_mux2_0 S  c1_plane1
eco::connect spare_51_mux2_0 X  c1_flag_odd
eco::connect spare_57_mux2_0 A0 c1_flag_even
eco::connect spare_57_mux2_0 A1 c1_flag_odd
eco::connect spare_57_mux2_0 S  {u_result.plane[0]}
eco::connect spare_57_mux2_0 X  c1_flag

# Plane 3's flag and the odd planes' mux output each broke the antenna rule
# at the mux input that they reach over 0.2 to 0.4 mm of met2 and met3: the
# diode of that mux's cluster guards each
eco::use spare_51_diode_0
eco::use spare_57_diode_0
eco::connect spare_51_diode_0 DIODE c1_flag_3
eco::connect spare_57_diode_0 DIODE c1_flag_odd

# ~(flag & ~stream_error)
eco::use spare_57_inv_0
eco::use spare_57_nand2_0
eco::net c1_no_error
eco::net c1_bit_n
eco::connect spare_57_inv_0   A net16222
eco::connect spare_57_inv_0   Y c1_no_error
eco::connect spare_57_nand2_0 A c1_flag
eco::connect spare_57_nand2_0 B c1_no_error
eco::connect spare_57_nand2_0 Y c1_bit_n

# skid_data[27].D = header push & bit; res_data[27].D = old | ~skid_valid & that
foreach cell {nor2_0 a21oi_0 inv_0} {
    eco::use spare_66_$cell
}
eco::net c1_push27
eco::net c1_res27_n
eco::net c1_res27_d
eco::connect spare_66_nor2_0  A  net16285
eco::connect spare_66_nor2_0  B  c1_bit_n
eco::connect spare_66_nor2_0  Y  c1_push27
eco::connect {u_result.skid_data[27]$_DFFE_PP_} D c1_push27
eco::connect spare_66_a21oi_0 A1 _01693_
eco::connect spare_66_a21oi_0 A2 c1_push27
eco::connect spare_66_a21oi_0 B1 _27934_
eco::connect spare_66_a21oi_0 Y  c1_res27_n
eco::connect spare_66_inv_0   A  c1_res27_n
eco::connect spare_66_inv_0   Y  c1_res27_d
eco::connect {u_result.res_data[27]$_DFFE_PP_} D c1_res27_d
