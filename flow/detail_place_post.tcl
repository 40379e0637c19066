# repair buffers, lockup latches and scan port buffers came after the grid
global_connect
