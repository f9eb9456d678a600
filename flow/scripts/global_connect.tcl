# cells added since the grid was built need their supplies
global_connect
