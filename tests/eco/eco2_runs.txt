registers   +test=registers +seed=1
single      +test=single +seed=2
masks       +test=masks +seed=3
hold        +test=hold +seed=4
sweep       +test=sweep +seed=5
sweep_one   +test=sweep +one_free +seed=6
core_reset  +test=core_reset +seed=7
apb_reset   +test=apb_reset +seed=8
rate        +test=rate +seed=9
