# supplies for the buffers that repair added
global_connect
