# revision A1: the metal-only fix on the base's routed slice
#
# Each line builds one function from spare cells and moves the listed loads
# onto its output. Inputs and loads name pins of the base's routed slice, and
# an input takes the net that its pin holds before any change. An input @NAME
# is the output of another line. The lines are placed in order, each on the
# unused spares nearest to the pins of its timing path.
#
#   buf  NAME A :
#   or2  NAME A B : LOAD...
#   mux2 NAME S S_N D1 D0 : LOAD...      (S ? D1 : D0)

# the group configuration write and its inverse, buffered for the far spares
buf write _42282_/Y :
buf write_n _42569_/Y :

# early tenant: the written group's old owner in place of the pull's tenant,
# the bits with the least slack first. Bit 1 enters its force multiplexer
# inverted, so both of its data inputs are taken inverted too.
mux2 early_tenant_5 @write @write_n _51696_/Y remap3748/A2 : remap3748/A2
mux2 early_tenant_7 @write @write_n _51795_/Y _41904_/B2 : _41904_/B2
mux2 early_tenant_6 @write @write_n _51742_/Y _41906_/B2 : _41906_/B2
mux2 early_tenant_3 @write @write_n _51606_/Y remap3737/B2 : remap3737/B2
mux2 early_tenant_0 @write @write_n _51487_/Y _41888_/B1 : _41888_/B1
mux2 early_tenant_2 @write @write_n _51559_/Y _41895_/B2 : _41895_/B2
mux2 early_tenant_4 @write @write_n _51673_/Y _41901_/B2 : _41901_/B2
mux2 early_tenant_1 @write @write_n _58887_/A _41889_/B2 : _41889_/B2

# early clear, joined by the group configuration write
or2 early_clear _41882_/Y @write : rebuffer2955/A
