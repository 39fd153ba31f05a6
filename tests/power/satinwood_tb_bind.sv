bind satinwood_tb activity_dump u_activity_dump ();
