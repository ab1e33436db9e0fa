source($input, $top_cell)
report("metal above M7", $report)

# numbers from the platform's layer map, every datatype (drawing, pin, label)
{ "V7" => 75, "M8" => 80, "V8" => 85, "M9" => 90, "V9" => 95 }.each do |name, number|
  input("#{number}/*").output(name, "#{name} (GDS layer #{number}) is above the M7 stack")
end
