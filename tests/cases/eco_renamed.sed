# one register of the synthesized slice under another name, which the eco's diff must refuse
s/\\alert_queue\.al_data\[0\]\$_DFFE_PP_ /\\alert_queue.al_data_renamed[0]$_DFFE_PP_ /
