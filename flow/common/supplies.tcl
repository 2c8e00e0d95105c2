# Supplies of the buffers that placement repair added
global_connect
