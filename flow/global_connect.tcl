# Cells that placement and repair add since the grid was built get their supply pins here.
global_connect
