s/station_0\.out_word\[0:47\]/station_0.out_word[1:48]/
