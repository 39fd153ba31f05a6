bind tile_tb port_dump u_port_dump ();
