run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_01,place,-0.670,-311.7,-0.007,0.0995,,38411,place_01_lost_exceptions.rst
place_02,place,-0.805,-168.0,-0.007,0.0995,,38191,place_02_first_full_size.rst
place_03,place,-0.364,-88.5,-0.007,0.0986,,35121,place_03_early_check.rst
place_04,place,-0.453,-97.1,-0.007,0.1000,,35160,place_04_crossings.rst
place_05,place,0.001,0.0,-0.007,0.0987,,36131,place_05_equivalence.rst
