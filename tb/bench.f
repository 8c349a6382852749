tb/bert_model.sv
tb/phy_model.sv
tb/bert_tb.sv
