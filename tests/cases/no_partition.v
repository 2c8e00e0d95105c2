// No partition netlist: the faulty top of top_faulty.v instantiates none
