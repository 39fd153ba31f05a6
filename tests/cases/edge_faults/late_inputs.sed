s/^set input_min 15$/set input_min 60/
