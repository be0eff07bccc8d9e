# DESIGN
set design_top urchin_dca
set memory_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# FLOORPLAN
# The outline fixed at the RTL freeze: 56% filled by the frozen netlist in a 4:1 strip, a die
# of 472.284 x 121.230 um. 433 rows of 0.27 um and 8,666 sites of 0.054 um.
set core_rows 433
set core_sites 8666
set max_start_utilization 0.60    ;# the floorplan stops if synthesis fills more than this
set core_margin 2.16              ;# die edge to core, a whole number of rows and of M4 tracks
set macro_grid_x 0.432            ;# sites, M3 and M5 tracks all repeat at this step
set macro_grid_y 2.16             ;# rows and M4 tracks, so the SRAM pins sit on tracks
set pin_channel 4.0               ;# routing room on the pin side of each SRAM
set macro_halo 1.08               ;# rows kept clear of the other SRAM edges
# Rows are kept only where they are at least this wide. Shorter pieces could miss a mesh strap
# of one supply, and the pieces between SRAMs (their pin channels and the gaps between
# clusters, all under 20 um) are routing room: cells there reach the rest only over the SRAMs,
# where M6 is the one horizontal layer, and the first global route overflowed there.
set row_min_width 30.0
set centre_span 24.0              ;# north-edge centre for snoop pins, clk and rst_n
set ring_bank_pattern {learner}   ;# SRAMs whose name matches belong to the ring table
set edge_layers_vertical {M5 M7}
set edge_layers_horizontal {M4 M6}

# POWER GRID
set tap_distance 25.0
set rail_width 0.018
# Each M9 strap stacks down to every rail of its supply, and each stack puts a pad on M4 and
# M6: at one strap of each supply every 6 um they took 34% of the M4 and 56% of the M6 tracks
# in the rows, which the global router does not see. At 12 um the stacks take half that, and
# straps of 4 um (1 um of spacing is what wide M9 needs) keep as much M9 as before.
set strap_width 4.0               ;# M9
set strap_pitch 12.0              ;# one M9 strap of each supply every pitch
set strap_offset 1.5
set stack_columns 2               ;# cuts across each via of a stack down from M9
# The grid's default cut pitch put V6 cuts 34 nm apart in every stack, where the deck asks
# for 45 nm (V6.S.1-2-3). At 0.12 um the M5 pads came out 144 nm wide, an even multiple of
# M5's width, which the deck bars (M5.W.3); 0.1 um clears both and V8's 57 nm.
set stack_cut_pitch 0.1
set memory_halo 0.0               ;# core grid kept off the SRAMs by this much
set lateral_width 0.2             ;# M8
set lateral_pitch 0.54            ;# every rail of each supply

# SCAN
set scan_master SDFHx1_ASAP7_75t_R
set scan_pattern {SDFH*_ASAP7_75t_*}   ;# scan flops after sizing and threshold swaps
set plain_flop_pattern {DFFHQNx*_ASAP7_75t_*}
set fabric_chains 16
set ring_chain 16                 ;# chain index of the rr_clk domain
set sync_first_stage_pattern {*stage1*}

# PLACEMENT
set input_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R
set output_box_depth 4.0          ;# um, height of each stop's output-register box
set delay_cells {HB*_ASAP7_75t_*}  ;# hold buffers, kept out of setup repair
# Repair may not choose SLVT cells. Left free, it took their share from 10% after synthesis
# to 26% at placement, over the limit of 25%. Nor may it size down to xp33 cells, which it
# left driving port wires at 400 ps slews, and which the late kit update bans.
set layout_dont_use {*_ASAP7_75t_SL *xp33_ASAP7_75t_*}
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set memory_clock_buffer BUFx4_ASAP7_75t_R
# The SRAMs are sinks of the register tree ("tree"), or join it one level above the nearest
# register leaf of their clock through a buffer of their own ("leaf_parent"). With the rows
# gone from the pin channels that buffer lands up to 190 um from the net it joins, and the
# ring-table reads missed by 142 ps; as sinks, the tree's setup slack at SS is -10.5 ps.
set memory_clock_join tree
set hold_margin 2                 ;# ps kept at the fast corner beyond the SDC's uncertainty

# ROUTING
set fill_masters {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt    ;# every flavour, as each row takes its neighbours'
    }
}
