# Tile settings that route signals on Metal5, which the plan keeps for the top
set signal_layers Metal2-Metal5
