bind tile_tb activity_dump u_activity_dump ();
