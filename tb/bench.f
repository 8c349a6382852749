tb/bert_model.sv
tb/phy_model.sv
tb/bist_guard.sv
tb/bert_tb.sv
