# Cells that the last step added join the supply nets
global_connect
