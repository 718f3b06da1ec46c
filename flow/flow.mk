include flow/tile.mk flow/top.mk flow/handoff.mk
