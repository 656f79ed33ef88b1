+revision=1
