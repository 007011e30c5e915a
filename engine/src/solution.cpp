#include "dome/solution.h"

#include <algorithm>
#include <cmath>
#include <iomanip>
#include <set>
#include <sstream>

#include "dome/error.h"
#include "dome/shapes.h"

namespace dome {

std::map<int, std::string> muxSelection(const Problem& problem, const std::string& mode) {
    std::map<int, std::string> selected;
    for (auto& reach : problem.reaches) {
        if (reach.mode != mode || reach.mux == "-") continue;
        const Mux* mux = problem.mux(reach.mux);
        if (!mux) throw InputError(problem.path + ": reach record names unknown mux " + reach.mux);
        auto input = mux->inputByClock.find(reach.clock);
        if (input == mux->inputByClock.end())
            throw InputError(problem.path + ": clock " + reach.clock + " has no muxin record on " + reach.mux);
        int index = static_cast<int>(mux - problem.muxes.data());
        auto found = selected.find(index);
        if (found != selected.end() && found->second != input->second)
            throw InputError(problem.path + ": mux " + reach.mux + " passes two clocks in mode " + mode);
        selected[index] = input->second;
    }
    return selected;
}

std::vector<TreeTiming> timeTrees(const Engine& engine, const Trunk& trunk, int corner, const std::string& mode,
                                  std::vector<bool>& timed) {
    const Problem& problem = engine.problem;
    std::map<int, std::string> selected = muxSelection(problem, mode);
    std::vector<TreeTiming> timings(trunk.trees.size());
    timed.assign(trunk.trees.size(), false);
    // Port trees, then the mux trees they feed
    for (int pass = 0; pass < 2; ++pass)
        for (size_t t = 0; t < trunk.trees.size(); ++t) {
            const Tree& tree = trunk.trees[t];
            if ((tree.sourceMux >= 0) != (pass == 1)) continue;
            if (tree.sourceMux < 0) {
                double slew = problem.inputSlew(problem.nets[tree.net].driver);
                timings[t] = engine.time(tree, corner, 0, 0, slew, slew, "");
                timed[t] = true;
                continue;
            }
            auto input = selected.find(tree.sourceMux);
            if (input == selected.end()) continue;
            for (size_t u = 0; u < trunk.trees.size(); ++u) {
                if (!timed[u]) continue;
                const Tree& upstream = trunk.trees[u];
                for (size_t i = 0; i < upstream.nodes.size(); ++i) {
                    const TreeNode& n = upstream.nodes[i];
                    if (n.mux != tree.sourceMux || n.pin != input->second) continue;
                    const TreeTiming& at = timings[u];
                    timings[t] = engine.time(tree, corner, at.rise[i], at.fall[i], at.riseSlew[i], at.fallSlew[i],
                                             input->second);
                    timed[t] = true;
                }
            }
        }
    return timings;
}

std::vector<std::string> modeNames(const Problem& problem) {
    std::vector<std::string> names;
    for (auto& mode : problem.modes) names.push_back(mode.name);
    for (auto& reach : problem.reaches)
        if (std::find(names.begin(), names.end(), reach.mode) == names.end()) names.push_back(reach.mode);
    return names;
}

Evaluation evaluate(const Engine& engine, const Trunk& trunk) {
    const Problem& problem = engine.problem;
    Evaluation result;
    for (size_t k = 0; k < problem.corners.size(); ++k) {
        for (const std::string& mode : modeNames(problem)) {
            std::vector<bool> timed;
            std::vector<TreeTiming> timings = timeTrees(engine, trunk, static_cast<int>(k), mode, timed);
            for (size_t t = 0; t < trunk.trees.size(); ++t) {
                if (!timed[t]) continue;
                const Tree& tree = trunk.trees[t];
                const TreeTiming& timing = timings[t];
                result.slewViolation = result.slewViolation || timing.slewViolation;
                result.capViolation = result.capViolation || timing.capViolation;
                for (double slew : timing.maxSlew) result.worstSlew = std::max(result.worstSlew, slew);
                for (size_t i = 0; i < tree.nodes.size(); ++i) {
                    if (!tree.nodes[i].buffer.empty() || tree.nodes[i].mux >= 0)
                        result.inputSlews[{static_cast<int>(t), static_cast<int>(i), mode, static_cast<int>(k)}] =
                            std::max(timing.riseSlew[i], timing.fallSlew[i]);
                    int sink = tree.nodes[i].sink;
                    if (sink < 0) continue;
                    const Insertion& insertion = engine.models.insertion[k][sink];
                    Prediction p;
                    p.rise = timing.rise[i] + insertion.delay(timing.riseSlew[i], true);
                    p.fall = timing.fall[i] + insertion.delay(timing.fallSlew[i], false);
                    p.riseSlew = timing.riseSlew[i];
                    p.trunk = timing.rise[i];
                    p.fallSlew = timing.fallSlew[i];
                    result.predictions[{sink, mode, static_cast<int>(k)}] = p;
                }
            }
        }
    }
    for (auto& tree : trunk.trees) {
        TreeTiming timing = engine.time(tree, 0, 0, 0, 20, 20, tree.sourceMux >= 0 ?
            problem.muxes[tree.sourceMux].inputByClock.begin()->second : "");
        result.wireCap += timing.wireCap;
        result.pinCap += timing.pinCap;
        for (auto& node : tree.nodes)
            if (!node.buffer.empty()) ++result.buffers;
    }
    for (auto& reach : problem.reaches) {
        const Sink* sink = problem.sink(reach.sink);
        if (!sink) throw InputError(problem.path + ": reach record names unknown sink " + reach.sink);
        int index = static_cast<int>(sink - problem.sinks.data());
        if (!result.predictions.count({index, reach.mode, 0}))
            throw InputError(problem.path + ": sink " + reach.sink + " is reached in mode " + reach.mode +
                             " but no clock net of that mode drives it");
    }
    return result;
}

Naming nameTrunk(const Problem& problem, const Trunk& trunk) {
    (void)problem;
    Naming naming;
    int buffers = trunk.freshName;
    for (auto& tree : trunk.trees) {
        std::vector<std::string> names(tree.nodes.size()), nets(tree.nodes.size());
        for (size_t i = 0; i < tree.nodes.size(); ++i)
            if (!tree.nodes[i].buffer.empty()) {
                const Placement& at = tree.nodes[i].placement;
                auto kept = trunk.baseNames.find({nanometres(at.x), nanometres(at.y)});
                int number = kept != trunk.baseNames.end() ? kept->second : buffers++;
                names[i] = "dome_buf_" + std::to_string(number);
                nets[i] = "dome_net_" + std::to_string(number);
            }
        naming.bufferName.push_back(names);
        naming.outputNet.push_back(nets);
    }
    return naming;
}

namespace {

struct Wire {
    std::string layer;
    double x0, y0, x1, y1;
};

struct Via {
    std::string name;
    double x, y;
};

struct Resistor {
    std::string a, b;
    double r;
};

struct NetGeometry {
    int tree = -1;
    std::string name, driver;
    std::vector<std::string> loads;
    std::vector<Wire> wires;
    std::vector<Via> vias;
    std::vector<Resistor> resistors;
    std::map<std::string, double> caps;
    std::vector<std::pair<std::string, std::string>> pins;  // spef pin, direction
};

std::string spefPin(const std::string& name) {
    size_t at = name.rfind('/');
    if (at == std::string::npos) return name;
    return name.substr(0, at) + ":" + name.substr(at + 1);
}

class GeometryBuilder {
public:
    GeometryBuilder(const Engine& engine, const Trunk& trunk)
        : engine_(engine), problem_(engine.problem), graph_(engine.graph), trunk_(trunk) {
        naming_ = nameTrunk(problem_, trunk_);
    }

    std::vector<NetGeometry> build() {
        std::vector<NetGeometry> nets;
        for (size_t t = 0; t < trunk_.trees.size(); ++t) addTree(nets, static_cast<int>(t));
        for (auto& net : nets) mergeWires(net);
        return nets;
    }

    const Naming& naming() const { return naming_; }

private:
    const Engine& engine_;
    const Problem& problem_;
    const Graph& graph_;
    const Trunk& trunk_;
    Naming naming_;

    std::string viaName(int lowerIndex) const {
        const ViaRule* rule = problem_.via(lowerIndex);
        if (!rule) throw InputError(problem_.path + ": no via record above M" + std::to_string(lowerIndex));
        return rule->name;
    }
    std::string layerName(int index) const {
        for (auto& via : problem_.vias)
            if (problem_.layers.count(via.upper) == 0 && via.upper == "M" + std::to_string(index)) return via.upper;
        return "M" + std::to_string(index);
    }
    int verticalIndex() const { return problem_.layer(graph_.verticalLayer).index; }

    // Stack and stubs of one pin access; returns its resistance and puts
    // the stub capacitance on both ends.
    double pinAccess(NetGeometry& net, const Access& access, const std::string& trackNode, const std::string& pin) {
        for (int lower = access.top - 1; lower >= 3; --lower) net.vias.push_back({viaName(lower), access.x, access.trackY});
        if (std::fabs(access.trackY - access.pinY) > 1e-6)
            net.wires.push_back({layerName(3), access.x, access.trackY, access.x, access.pinY});
        net.vias.push_back({viaName(2), access.x, access.pinY});
        if (std::fabs(access.pinX - access.x) > 1e-6)
            net.wires.push_back({layerName(2), access.x, access.pinY, access.pinX, access.pinY});
        net.vias.push_back({viaName(1), access.pinX, access.pinY});
        double c = engine_.accessC(access);
        if (c > 0) {
            net.caps[trackNode] += 0.5 * c;
            net.caps[pin] += 0.5 * c;
        }
        return std::max(engine_.accessR(access), 1e-6);
    }

    void addTree(std::vector<NetGeometry>& nets, int t) {
        const Tree& tree = trunk_.trees[t];
        const ClockNet& clockNet = problem_.nets[tree.net];
        const double delta = kDropOffset;
        std::map<int, int> netIndex;  // tree node (as driver) -> geometry net
        std::vector<int> netOf(tree.nodes.size(), -1);
        std::vector<std::string> nodeName(tree.nodes.size()), outputNode(tree.nodes.size());
        std::map<int, int> counter;

        auto newNode = [&](int net) {
            return nets[net].name + ":" + std::to_string(++counter[net]);
        };
        auto addCap = [&](int net, const std::string& node, double c) {
            if (c > 0) nets[net].caps[node] += c;
        };

        // Driver net
        NetGeometry root;
        root.tree = t;
        root.name = clockNet.name;
        root.driver = clockNet.driver;
        nets.push_back(root);
        int rootNet = static_cast<int>(nets.size()) - 1;
        netOf[0] = rootNet;
        if (tree.sourceMux >= 0) {
            const Mux& mux = problem_.muxes[tree.sourceMux];
            std::string pin = mux.instance + ":" + mux.output;
            nets[rootNet].pins.push_back({pin, "O"});
            outputNode[0] = newNode(rootNet);
            double r = pinAccess(nets[rootNet], engine_.driverAccess(tree), outputNode[0], pin);
            nets[rootNet].resistors.push_back({pin, outputNode[0], r});
        } else {
            nets[rootNet].pins.push_back({clockNet.driver, "I"});
            outputNode[0] = clockNet.driver;
        }

        std::vector<int> order = {0};
        for (size_t i = 0; i < order.size(); ++i)
            for (int child : tree.nodes[order[i]].children) order.push_back(child);

        for (size_t o = 1; o < order.size(); ++o) {
            int i = order[o];
            const TreeNode& n = tree.nodes[i];
            const TreeNode& up = tree.nodes[n.parent];
            bool parentDrives = n.parent == 0 || !up.buffer.empty();
            int net = parentDrives ? netIndex.count(n.parent) ? netIndex[n.parent] : rootNet : netOf[n.parent];
            if (n.parent == 0) net = rootNet;
            netOf[i] = net;
            std::string from = parentDrives ? outputNode[n.parent] : nodeName[n.parent];
            nodeName[i] = newNode(net);

            const Node& a = graph_.nodes[up.node];
            const Node& b = graph_.nodes[n.node];
            const GraphTrack& track = graph_.tracks[b.track];
            const Layer& layer = problem_.layer(track.layer);
            double r, c = 0;
            if (n.via) {
                int lower = std::min(problem_.layer(graph_.verticalLayer).index, problem_.layer(graph_.horizontalLayer).index);
                nets[net].vias.push_back({viaName(lower), b.x, b.y});
                const ViaRule* rule = problem_.via(lower);
                r = rule ? rule->resistance : 0;
            } else {
                double ax = a.x, ay = a.y, bx = b.x, by = b.y;
                if (!up.buffer.empty() && n.parent != 0) {
                    if (track.vertical) ay += (by > ay ? delta : -delta);
                    else ax += (bx > ax ? delta : -delta);
                }
                if (!n.buffer.empty()) {
                    if (track.vertical) by += (ay > by ? delta : -delta);
                    else bx += (ax > bx ? delta : -delta);
                }
                nets[net].wires.push_back({track.layer, ax, ay, bx, by});
                double length = drawnLength(tree, i);
                r = layer.resistance * length;
                c = layer.capacitance * length;
            }
            nets[net].resistors.push_back({from, nodeName[i], std::max(r, 1e-6)});
            addCap(net, from, 0.5 * c);
            addCap(net, nodeName[i], 0.5 * c);

            if (n.sink >= 0) {
                const Sink& sink = problem_.sinks[n.sink];
                int bottom = layerIndex(sink.layer);
                for (int lower = layerIndex(track.layer) - 1; lower >= bottom; --lower)
                    nets[net].vias.push_back({viaName(lower), b.x, b.y});
                std::string pin = spefPin(sink.name);
                nets[net].pins.push_back({pin, "I"});
                nets[net].loads.push_back(sink.name);
                nets[net].resistors.push_back({nodeName[i], pin, std::max(engine_.sinkAccessR(n.sink), 1e-6)});
            } else if (n.mux >= 0) {
                const Mux& mux = problem_.muxes[n.mux];
                std::string pin = mux.instance + ":" + n.pin;
                nets[net].pins.push_back({pin, "I"});
                nets[net].loads.push_back(mux.instance + "/" + n.pin);
                double access = pinAccess(nets[net], engine_.muxAccess(tree, i), nodeName[i], pin);
                nets[net].resistors.push_back({nodeName[i], pin, access});
            }

            if (!n.buffer.empty()) {
                const BufferCell& cell = *problem_.buffer(n.buffer);
                const std::string& instance = naming_.bufferName[t][i];
                Access input, output;
                engine_.bufferAccess(tree, i, input, output);
                std::string inPin = instance + ":" + cell.input;
                nets[net].pins.push_back({inPin, "I"});
                nets[net].loads.push_back(instance + "/" + cell.input);
                double inR = pinAccess(nets[net], input, nodeName[i], inPin);
                nets[net].resistors.push_back({nodeName[i], inPin, inR});

                NetGeometry next;
                next.tree = t;
                next.name = naming_.outputNet[t][i];
                next.driver = instance + "/" + cell.output;
                nets.push_back(next);
                int outNet = static_cast<int>(nets.size()) - 1;
                netIndex[i] = outNet;
                std::string outPin = instance + ":" + cell.output;
                nets[outNet].pins.push_back({outPin, "O"});
                outputNode[i] = newNode(outNet);
                double outR = pinAccess(nets[outNet], output, outputNode[i], outPin);
                nets[outNet].resistors.push_back({outPin, outputNode[i], outR});
            }
        }
    }

    static void mergeWires(NetGeometry& net) {
        std::vector<Wire> merged;
        std::map<std::tuple<std::string, long, int>, std::vector<std::pair<long, long>>> runs;
        std::vector<Wire> others;
        for (auto& wire : net.wires) {
            bool vertical = std::fabs(wire.x0 - wire.x1) < 1e-9;
            bool horizontal = std::fabs(wire.y0 - wire.y1) < 1e-9;
            if (vertical == horizontal) {
                if (vertical) continue;  // zero length
                others.push_back(wire);
                continue;
            }
            long across = nanometres(vertical ? wire.x0 : wire.y0);
            long a = nanometres(vertical ? wire.y0 : wire.x0), b = nanometres(vertical ? wire.y1 : wire.x1);
            runs[{wire.layer, across, vertical}].push_back({std::min(a, b), std::max(a, b)});
        }
        for (auto& entry : runs) {
            auto spans = entry.second;
            std::sort(spans.begin(), spans.end());
            std::vector<std::pair<long, long>> joined;
            for (auto& span : spans) {
                if (!joined.empty() && span.first <= joined.back().second) joined.back().second = std::max(joined.back().second, span.second);
                else joined.push_back(span);
            }
            const std::string& layer = std::get<0>(entry.first);
            double across = std::get<1>(entry.first) / 1000.0;
            bool vertical = std::get<2>(entry.first);
            for (auto& span : joined) {
                double a = span.first / 1000.0, b = span.second / 1000.0;
                if (vertical) merged.push_back({layer, across, a, across, b});
                else merged.push_back({layer, a, across, b, across});
            }
        }
        merged.insert(merged.end(), others.begin(), others.end());
        net.wires.swap(merged);
        std::set<std::tuple<std::string, long, long>> seen;
        std::vector<Via> vias;
        for (auto& via : net.vias)
            if (seen.insert({via.name, nanometres(via.x), nanometres(via.y)}).second) vias.push_back(via);
        net.vias.swap(vias);
    }
};

std::string fixed(double value, int digits) {
    std::ostringstream out;
    out << std::fixed << std::setprecision(digits) << value;
    return out.str();
}

}  // namespace

std::vector<std::string> checkGeometry(const Engine& engine, const Trunk& trunk) {
    const Problem& problem = engine.problem;
    GeometryBuilder builder(engine, trunk);
    std::vector<NetGeometry> nets = builder.build();
    std::map<std::string, const ViaRule*> rules;
    for (auto& rule : problem.vias) rules[rule.name] = &rule;
    std::vector<Shape> shapes;
    for (auto& net : nets) {
        for (auto& wire : net.wires)
            shapes.push_back(wireShape(problem, net.name, wire.layer, wire.x0, wire.y0, wire.x1, wire.y1));
        for (auto& via : net.vias) {
            const ViaRule* rule = rules.at(via.name);
            shapes.push_back(viaPadShape(problem, net.name, via.name, rule->lower, via.x, via.y));
            shapes.push_back(viaPadShape(problem, net.name, via.name, rule->upper, via.x, via.y));
        }

        // Minimum-area patches where a stack meets a layer without a wire
        for (auto& via : net.vias) {
            const ViaRule* rule = rules.at(via.name);
            for (const std::string& layer : {rule->lower, rule->upper}) {
                bool covered = false;
                for (auto& wire : net.wires)
                    covered = covered || (wire.layer == layer && via.x >= std::min(wire.x0, wire.x1) - 1e-6 &&
                                          via.x <= std::max(wire.x0, wire.x1) + 1e-6 &&
                                          via.y >= std::min(wire.y0, wire.y1) - 1e-6 &&
                                          via.y <= std::max(wire.y0, wire.y1) + 1e-6);
                if (!covered) shapes.push_back(patchShape(problem, net.name, layer, via.x, via.y));
            }
        }
    }
    return spacingConflicts(problem, shapes);
}

std::vector<std::string> trunkRecords(const Engine& engine, const Trunk& trunk, const Evaluation& evaluation) {
    const Problem& problem = engine.problem;
    GeometryBuilder builder(engine, trunk);
    std::vector<NetGeometry> nets = builder.build();
    std::vector<std::string> lines;
    for (auto& clock : problem.clocks) {
        // Trees of the clock: those its port drives and the mux trees it
        // reaches in some mode
        std::set<int> trees;
        for (size_t t = 0; t < trunk.trees.size(); ++t) {
            const Tree& tree = trunk.trees[t];
            if (tree.sourceMux < 0 && problem.nets[tree.net].driver == clock.source) trees.insert(static_cast<int>(t));
            if (tree.sourceMux >= 0)
                for (auto& reach : problem.reaches)
                    if (reach.clock == clock.name && reach.mux == problem.muxes[tree.sourceMux].instance)
                        trees.insert(static_cast<int>(t));
        }
        std::map<std::string, double> length;
        double cap = 0;
        int buffers = 0;
        for (auto& net : nets) {
            if (!trees.count(net.tree)) continue;
            for (auto& wire : net.wires)
                length[wire.layer] += std::fabs(wire.x1 - wire.x0) + std::fabs(wire.y1 - wire.y0);
        }
        for (int t : trees) {
            const Tree& tree = trunk.trees[t];
            TreeTiming timing = engine.time(tree, 0, 0, 0, 20, 20,
                                            tree.sourceMux >= 0 ? problem.muxes[tree.sourceMux].inputByClock.begin()->second : "");
            cap += timing.wireCap + timing.pinCap;
            for (auto& node : tree.nodes) buffers += !node.buffer.empty();
        }
        for (auto& entry : length)
            lines.push_back("trunk " + clock.name + " length " + entry.first + " " + fixed(entry.second, 1));
        lines.push_back("trunk " + clock.name + " buffers " + std::to_string(buffers));
        lines.push_back("trunk " + clock.name + " cap " + fixed(cap, 2));
        std::map<std::pair<std::string, int>, std::pair<double, double>> range;
        for (auto& reach : problem.reaches) {
            if (reach.clock != clock.name) continue;
            int sink = static_cast<int>(problem.sink(reach.sink) - problem.sinks.data());
            for (size_t k = 0; k < problem.corners.size(); ++k) {
                auto found = evaluation.predictions.find({sink, reach.mode, static_cast<int>(k)});
                if (found == evaluation.predictions.end()) continue;
                auto& r = range.emplace(std::make_pair(reach.mode, static_cast<int>(k)), std::make_pair(1e18, -1e18)).first->second;
                r.first = std::min(r.first, found->second.trunk);
                r.second = std::max(r.second, found->second.trunk);
            }
        }
        for (auto& entry : range)
            lines.push_back("trunk " + clock.name + " latency " + entry.first.first + " " +
                            problem.corners[entry.first.second] + " " + fixed(entry.second.first, 2) + " " +
                            fixed(entry.second.second, 2));
    }
    return lines;
}

void writeSolution(std::ostream& out, const Engine& engine, const Trunk& trunk, const Evaluation& evaluation,
                   const SolutionExtras& extras) {
    const Problem& problem = engine.problem;
    GeometryBuilder builder(engine, trunk);
    std::vector<NetGeometry> nets = builder.build();
    const Naming& naming = builder.naming();

    out << "dome-solution 1\n";
    out << "units um ps fF kohm\n";
    out << "round " << extras.round << "\n";
    for (size_t t = 0; t < trunk.trees.size(); ++t)
        for (size_t i = 0; i < trunk.trees[t].nodes.size(); ++i) {
            const TreeNode& n = trunk.trees[t].nodes[i];
            if (n.buffer.empty()) continue;
            out << "cell " << naming.bufferName[t][i] << " " << n.buffer << " " << fixed(n.placement.x, 3) << " "
                << fixed(n.placement.y, 3) << " " << n.placement.orientation << "\n";
        }
    for (auto& net : nets) {
        out << "net " << net.name << " " << net.driver << "\n";
        for (auto& load : net.loads) out << "load " << net.name << " " << load << "\n";
        for (auto& wire : net.wires)
            out << "wire " << net.name << " " << wire.layer << " " << fixed(wire.x0, 3) << " " << fixed(wire.y0, 3) << " "
                << fixed(wire.x1, 3) << " " << fixed(wire.y1, 3) << "\n";
        for (auto& via : net.vias)
            out << "via " << net.name << " " << via.name << " " << fixed(via.x, 3) << " " << fixed(via.y, 3) << "\n";
    }
    for (auto& entry : evaluation.inputSlews) {
        auto [t, i, mode, k] = entry.first;
        const TreeNode& n = trunk.trees[t].nodes[i];
        std::string pin = n.buffer.empty() ? problem.muxes[n.mux].instance + "/" + n.pin
                                           : naming.bufferName[t][i] + "/" + problem.buffer(n.buffer)->input;
        out << "inslew " << pin << " " << mode << " " << problem.corners[k] << " " << fixed(entry.second, 2) << "\n";
    }
    for (auto& reach : problem.reaches) {
        int sink = static_cast<int>(problem.sink(reach.sink) - problem.sinks.data());
        for (size_t k = 0; k < problem.corners.size(); ++k) {
            const Prediction& p = evaluation.predictions.at({sink, reach.mode, static_cast<int>(k)});
            out << "predict " << reach.sink << " " << reach.mode << " " << problem.corners[k] << " " << fixed(p.rise, 2)
                << " " << fixed(p.riseSlew, 2) << "\n";
        }
    }
    for (auto& record : extras.records) out << record << "\n";

    // Wire capacitance as drawn, stubs included
    double wireCap = 0;
    for (auto& net : nets)
        for (auto& cap : net.caps) wireCap += cap.second;
    out << "summary wirecap " << fixed(wireCap, 2) << " pincap " << fixed(evaluation.pinCap, 2) << " buffers "
        << evaluation.buffers << "\n";
}

void writeSpef(std::ostream& out, const Engine& engine, const Trunk& trunk) {
    const Problem& problem = engine.problem;
    GeometryBuilder builder(engine, trunk);
    std::vector<NetGeometry> nets = builder.build();

    out << "*SPEF \"IEEE 1481-1998\"\n";
    out << "*DESIGN \"" << problem.design << "\"\n";
    out << "*DATE \"\"\n*VENDOR \"dome-cts\"\n*PROGRAM \"dome-engine\"\n*VERSION \"1\"\n";
    out << "*DESIGN_FLOW \"PIN_CAP NONE\"\n";
    out << "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n";
    out << "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n";
    for (auto& net : nets) {
        double total = 0;
        for (auto& cap : net.caps) total += cap.second;
        out << "*D_NET " << net.name << " " << fixed(total, 4) << "\n";
        out << "*CONN\n";
        for (auto& pin : net.pins) {
            bool port = pin.first.find(':') == std::string::npos;
            out << (port ? "*P " : "*I ") << pin.first << " " << pin.second << "\n";
        }
        out << "*CAP\n";
        int index = 0;
        for (auto& cap : net.caps) out << ++index << " " << cap.first << " " << fixed(cap.second, 5) << "\n";
        out << "*RES\n";
        index = 0;
        for (auto& res : net.resistors) out << ++index << " " << res.a << " " << res.b << " " << fixed(res.r, 6) << "\n";
        out << "*END\n\n";
    }
}

}  // namespace dome
