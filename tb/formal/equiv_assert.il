attribute \techmap_celltype "$equiv"
module \equiv_assert
  wire input 1 \A
  wire input 2 \B
  wire output 3 \Y
  wire \same
  cell $eq \compare
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \A
    connect \B \B
    connect \Y \same
  end
  cell $assert \check
    connect \A \same
    connect \EN 1'1
  end
  connect \Y \A
end
