+test=counter_clear +seed=13
