include flow/tile.mk flow/top.mk
