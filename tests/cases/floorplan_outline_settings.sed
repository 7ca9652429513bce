# settings
# expect: settings/outline
s/^set core_width 185.274$/set core_width 200.016/
