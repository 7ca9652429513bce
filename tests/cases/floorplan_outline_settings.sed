# settings
# expect: settings/outline
s/^set core_width 187.812$/set core_width 200.016/
