metal_connect {spare_c27_buf2} A inst {_07210_} Y
metal_connect {u_control_bridge.resp_rdata\[6\]$_DFFE_PP0P_} D inst {spare_c27_buf2} X
metal_connect {spare_c26_buf2} A inst {u_registers.u_revision_read_2} X
metal_connect {u_registers.reg_rdata\[2\]$_DFF_PP0_} D inst {spare_c26_buf2} X
metal_connect {spare_c00_buf2} A inst {_06881_} Y
metal_connect {u_sequencer.u_read_delay.stage\[8\]\[5\]$_DFFE_PP0P_} D inst {spare_c00_buf2} X
