# every RVT standard cell of a netlist made SLVT
s/_ASAP7_75t_R /_ASAP7_75t_SL /
