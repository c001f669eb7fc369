# Supply pins of the cells that placement added (port and scan buffers, repair cells)
global_connect
