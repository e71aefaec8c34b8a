# Supply pins of the cells that placement and repair added
global_connect
