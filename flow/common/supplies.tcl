# buffers added by placement and its repairs come without supply connections
global_connect
