# A flop's name reads its QN, the complement of the register. Release 1.2 nets by their drivers:
# _034736_ and its buffers place15455 to place15458 are the core reset released (R), _145134_/Y is
# R low or strip_start, and taken and frame_start are the QN of their registers.

# REVISION
# ID reads REVISION = 1 in bit 4. The read-data flop's D is NOR2(idle, field). idle is 1 without a read
# request, in reset and at addresses 7 and above, and field is 1 where width[4], height[4], fraction[4]
# or frames[4] reads 0 at its address, so address 0 gets its 1 by masking field with reg_addr[2:0] != 0.
gate address_low_nonzero nand2 {A _157955_/Y B _157935_/Y}
gate revision_field ao22 {A1 _157986_/Y A2 input499/Y B1 _157986_/Y B2 address_low_nonzero}
move {_157987_/B} revision_field

# STATUS.FRAMING_ERROR
# Bit 2's read-data flop has D = NOR2(idle, field) as bit 4 above. At STATUS the field is 1, and
# _157937_/Y is low only at address 5, so the field is masked there by the register.
gate status_field ao22 {A1 _157996_/Y A2 _157937_/Y B1 _157996_/Y B2 register_framing_error}
move {_157997_/B} status_field

# REGISTER FILE
# Loaded at the status capture (place15305/Y), cleared by the configuration reset released
# (load_slew23553/Y low)
flop register_framing_error register_error_next {u_regs.busy$_SDFFE_PN0P_}

gate status_capture_low inv {A place15305/Y}
gate register_error_loaded aoi22 {A1 place15305/Y A2 held_framing_error B1 status_capture_low B2 register_framing_error}
gate register_error_next ao22 {A1 load_slew23553/Y A2 register_error_loaded B1 tielo B2 tielo}

# STATUS CROSSING
# Loaded with the other held status words. place14732/Y is status_load low.
flop held_framing_error held_error_next {u_cdc.held_busy$_DFFE_PP_}

gate status_load inv {A place14732/Y}
gate held_error_next aoi22 {A1 status_load A2 status_framing_error B1 place14732/Y B2 held_framing_error}

# PORT CAPTURES
# The port bits are captured beside the pins, on the leaf of the pixel or vector captures there. Each port
# meets a spare buffer first. The leaves there are 35 to 45 ps after the port registers' mean arrival,
# and a capture wired straight to its port missed hold by 51 ps at SS, so two inverter pairs follow.
proc port_capture {name port register} {
    gate ${name}_port buf [list A $port]
    gate ${name}_delay_1 inv [list A ${name}_port]
    gate ${name}_delay_2 inv [list A ${name}_delay_1]
    gate ${name}_delay_3 inv [list A ${name}_delay_2]
    gate ${name}_delay_4 inv [list A ${name}_delay_3]
    flop $name ${name}_delay_4 $register
}

port_capture frame_last_seen frame_tlast {u_frame_in.lb_write_data\[246\]$_DFF_P_}
port_capture frame_first_seen {frame_tuser[0]} {u_frame_in.lb_write_data\[246\]$_DFF_P_}
port_capture vector_last_seen vec_tlast {u_vec_in.beat_depth\[7\]$_DFF_P_}
port_capture vector_first_seen {vec_tuser[0]} {u_vec_in.beat_depth\[7\]$_DFF_P_}

# FRAME INPUT
flop frame_first_pending frame_pending_next {u_frame_in.taken$_SDFF_PP0_}
flop frame_mismatch frame_mismatch_next {u_frame_in.taken$_SDFF_PP0_}

# Pending from reset or strip start until a beat is taken
gate frame_pending inv {A frame_first_pending}
gate frame_pending_next ao22 {A1 {u_frame_in.taken$_SDFF_PP0_/QN} A2 frame_pending B1 _145134_/Y B2 tiehi}

# A taken beat against the stored position. _098793_/Y is NAND(taken, stored_line_end), which equals
# stored_line_end whenever taken is set.
gate frame_last_agrees xnor2 {A frame_last_seen B _098793_/Y}
gate frame_first_agrees xnor2 {A frame_first_seen B frame_first_pending}
gate frame_disagrees nand2 {A frame_last_agrees B frame_first_agrees}
gate frame_mismatch_held nand2 {A place15456/Y B frame_disagrees}
gate frame_mismatch_next nor2 {A {u_frame_in.taken$_SDFF_PP0_/QN} B frame_mismatch_held}

# VECTOR INPUT
flop vector_first_pending vector_pending_next {u_vec_in.beat_valid$_SDFF_PN0_}
flop vector_mismatch vector_mismatch_next {u_vec_in.beat_valid$_SDFF_PN0_}

gate vector_pending inv {A vector_first_pending}
gate vector_pending_next ao22 {A1 {u_vec_in.beat_valid$_SDFF_PN0_/QN} A2 vector_pending B1 _145134_/Y B2 tiehi}

gate vector_last_agrees xnor2 {A vector_last_seen B {u_vec_in.beat_row_last$_DFF_P_/QN}}
gate vector_first_agrees xnor2 {A vector_first_seen B vector_first_pending}
gate vector_disagrees nand2 {A vector_last_agrees B vector_first_agrees}
gate vector_mismatch_held nand2 {A place15455/Y B vector_disagrees}
gate vector_mismatch_next nor2 {A {u_vec_in.beat_valid$_SDFF_PN0_/QN} B vector_mismatch_held}

# SEQUENCER
# Set by either mismatch, cleared by the core reset. The frame start loads the framing of the frame-first
# beats, which wait at the ports then: wrong where tlast is set or tuser[0] is not.
flop status_framing_error status_error_next {u_seq.frame_start$_SDFF_PN0_}

gate frame_first_held inv {A frame_first_seen}
gate frame_first_wrong nand2 {A frame_last_seen B frame_first_held}
gate vector_first_held inv {A vector_first_seen}
gate vector_first_wrong nand2 {A vector_last_seen B vector_first_held}
gate first_right nor2 {A frame_first_wrong B vector_first_wrong}
gate first_wrong inv {A first_right}
gate frame_start_high inv {A {u_seq.frame_start$_SDFF_PN0_/QN}}

gate mismatch_seen nand2 {A frame_mismatch B vector_mismatch}
gate status_error inv {A status_framing_error}
gate status_error_kept ao22 {A1 {u_seq.frame_start$_SDFF_PN0_/QN} A2 status_error B1 frame_start_high B2 first_wrong}
gate status_error_dropped nor2 {A status_error_kept B mismatch_seen}
gate core_reset inv {A place15456/Y}
gate status_error_next nor2 {A core_reset B status_error_dropped}
