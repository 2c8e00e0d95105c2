# Synthesis at the slow corner
# RVT comes first, so flops and clock buffers are RVT; LVT and SLVT serve where timing needs them.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 937
export GDS_ALLOW_EMPTY = fake.*
