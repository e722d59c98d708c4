tb/models/cells/ICGx2_ASAP7_75t_R.sv
tb/models/cells/INVx2_ASAP7_75t_R.sv
tb/models/cells/AO22x2_ASAP7_75t_R.sv
