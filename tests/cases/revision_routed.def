VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bert ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 33 ;
    - u_registers.u_revision_tie_0 sg13g2_tielo + FIRM ( 100000 200340 ) N ;
    - u_registers.u_revision_twin_0 sg13g2_tiehi + FIRM ( 101920 200340 ) N ;
    - u_registers.u_revision_read_0 sg13g2_mux2_1 + PLACED ( 100000 204120 ) FS ;
    - u_registers.reg_rdata\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100000 207900 ) N ;
    - hold_buffer_0 sg13g2_dlygate4sd3_1 + PLACED ( 105000 204120 ) FS ;
    - u_registers.u_revision_tie_1 sg13g2_tielo + FIRM ( 120160 200340 ) N ;
    - u_registers.u_revision_twin_1 sg13g2_tiehi + FIRM ( 122080 200340 ) N ;
    - u_registers.u_revision_read_1 sg13g2_mux2_1 + PLACED ( 120160 204120 ) FS ;
    - u_registers.reg_rdata\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 120160 207900 ) N ;
    - u_registers.u_revision_tie_2 sg13g2_tielo + FIRM ( 140320 200340 ) N ;
    - u_registers.u_revision_twin_2 sg13g2_tiehi + FIRM ( 142240 200340 ) N ;
    - u_registers.u_revision_read_2 sg13g2_mux2_1 + PLACED ( 140320 204120 ) FS ;
    - u_registers.reg_rdata\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 140320 207900 ) N ;
    - u_registers.u_revision_tie_3 sg13g2_tielo + FIRM ( 160480 200340 ) N ;
    - u_registers.u_revision_twin_3 sg13g2_tiehi + FIRM ( 162400 200340 ) N ;
    - u_registers.u_revision_read_3 sg13g2_mux2_1 + PLACED ( 160480 204120 ) FS ;
    - u_registers.reg_rdata\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160480 207900 ) N ;
    - u_registers.u_revision_tie_4 sg13g2_tielo + FIRM ( 180640 200340 ) N ;
    - u_registers.u_revision_twin_4 sg13g2_tiehi + FIRM ( 182560 200340 ) N ;
    - u_registers.u_revision_read_4 sg13g2_mux2_1 + PLACED ( 180640 204120 ) FS ;
    - u_registers.reg_rdata\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 180640 207900 ) N ;
    - u_registers.u_revision_tie_5 sg13g2_tielo + FIRM ( 200800 200340 ) N ;
    - u_registers.u_revision_twin_5 sg13g2_tiehi + FIRM ( 202720 200340 ) N ;
    - u_registers.u_revision_read_5 sg13g2_mux2_1 + PLACED ( 200800 204120 ) FS ;
    - u_registers.reg_rdata\[5\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 200800 207900 ) N ;
    - u_registers.u_revision_tie_6 sg13g2_tielo + FIRM ( 220960 200340 ) N ;
    - u_registers.u_revision_twin_6 sg13g2_tiehi + FIRM ( 222880 200340 ) N ;
    - u_registers.u_revision_read_6 sg13g2_mux2_1 + PLACED ( 220960 204120 ) FS ;
    - u_registers.reg_rdata\[6\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 220960 207900 ) N ;
    - u_registers.u_revision_tie_7 sg13g2_tielo + FIRM ( 241120 200340 ) N ;
    - u_registers.u_revision_twin_7 sg13g2_tiehi + FIRM ( 243040 200340 ) N ;
    - u_registers.u_revision_read_7 sg13g2_mux2_1 + PLACED ( 241120 204120 ) FS ;
    - u_registers.reg_rdata\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 241120 207900 ) N ;
END COMPONENTS
NETS 33 ;
    - u_registers.revision_0 ( u_registers.u_revision_tie_0 L_LO ) ( u_registers.u_revision_read_0 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 100500 201000 ) ( * 205000 ) ;
    - read_low_0 ( u_registers.u_revision_read_0 X ) ( hold_buffer_0 A ) + USE SIGNAL ;
    - read_held_0 ( hold_buffer_0 X ) ( u_registers.reg_rdata\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_0 ( PIN select_0 ) ( u_registers.u_revision_read_0 S ) + USE SIGNAL ;
    - u_registers.read_value_0 ( PIN value_0 ) ( u_registers.u_revision_read_0 A0 ) + USE SIGNAL ;
    - u_registers.revision_1 ( u_registers.u_revision_tie_1 L_LO ) ( u_registers.u_revision_read_1 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 120660 201000 ) ( * 205000 ) ;
    - read_low_1 ( u_registers.u_revision_read_1 X )
      ( u_registers.reg_rdata\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_1 ( PIN select_1 ) ( u_registers.u_revision_read_1 S ) + USE SIGNAL ;
    - u_registers.read_value_1 ( PIN value_1 ) ( u_registers.u_revision_read_1 A0 ) + USE SIGNAL ;
    - u_registers.revision_2 ( u_registers.u_revision_tie_2 L_LO ) ( u_registers.u_revision_read_2 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 140820 201000 ) ( * 205000 ) ;
    - read_low_2 ( u_registers.u_revision_read_2 X )
      ( u_registers.reg_rdata\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_2 ( PIN select_2 ) ( u_registers.u_revision_read_2 S ) + USE SIGNAL ;
    - u_registers.read_value_2 ( PIN value_2 ) ( u_registers.u_revision_read_2 A0 ) + USE SIGNAL ;
    - u_registers.revision_3 ( u_registers.u_revision_tie_3 L_LO ) ( u_registers.u_revision_read_3 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 160980 201000 ) ( * 205000 ) ;
    - read_low_3 ( u_registers.u_revision_read_3 X )
      ( u_registers.reg_rdata\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_3 ( PIN select_3 ) ( u_registers.u_revision_read_3 S ) + USE SIGNAL ;
    - u_registers.read_value_3 ( PIN value_3 ) ( u_registers.u_revision_read_3 A0 ) + USE SIGNAL ;
    - u_registers.revision_4 ( u_registers.u_revision_tie_4 L_LO ) ( u_registers.u_revision_read_4 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 181140 201000 ) ( * 205000 ) ;
    - read_low_4 ( u_registers.u_revision_read_4 X )
      ( u_registers.reg_rdata\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_4 ( PIN select_4 ) ( u_registers.u_revision_read_4 S ) + USE SIGNAL ;
    - u_registers.read_value_4 ( PIN value_4 ) ( u_registers.u_revision_read_4 A0 ) + USE SIGNAL ;
    - u_registers.revision_5 ( u_registers.u_revision_tie_5 L_LO ) ( u_registers.u_revision_read_5 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 201300 201000 ) ( * 205000 ) ;
    - read_low_5 ( u_registers.u_revision_read_5 X )
      ( u_registers.reg_rdata\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_5 ( PIN select_5 ) ( u_registers.u_revision_read_5 S ) + USE SIGNAL ;
    - u_registers.read_value_5 ( PIN value_5 ) ( u_registers.u_revision_read_5 A0 ) + USE SIGNAL ;
    - u_registers.revision_6 ( u_registers.u_revision_tie_6 L_LO ) ( u_registers.u_revision_read_6 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 221460 201000 ) ( * 205000 ) ;
    - read_low_6 ( u_registers.u_revision_read_6 X )
      ( u_registers.reg_rdata\[6\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_6 ( PIN select_6 ) ( u_registers.u_revision_read_6 S ) + USE SIGNAL ;
    - u_registers.read_value_6 ( PIN value_6 ) ( u_registers.u_revision_read_6 A0 ) + USE SIGNAL ;
    - u_registers.revision_7 ( u_registers.u_revision_tie_7 L_LO ) ( u_registers.u_revision_read_7 A1 ) + USE SIGNAL
      + ROUTED Metal1 ( 241620 201000 ) ( * 205000 ) ;
    - read_low_7 ( u_registers.u_revision_read_7 X )
      ( u_registers.reg_rdata\[7\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_registers.revision_select_7 ( PIN select_7 ) ( u_registers.u_revision_read_7 S ) + USE SIGNAL ;
    - u_registers.read_value_7 ( PIN value_7 ) ( u_registers.u_revision_read_7 A0 ) + USE SIGNAL ;
END NETS
END DESIGN
