# Tile flow settings with a core sized for the wrong utilization

export DESIGN_NAME = hist_tile
export UTILIZATION_TARGET = 45
